#!/bin/sh
# Bad inputs of the tile-array bench's checks: run.sh NAME ... applies NAME.patch to a copy of rtl/,
# runs the bench case named in the patch and passes only if the run fails with every expected line.
# A patch with "vectors: empty" and no diff runs the bench on an empty vector set instead.
# FAULTS_BUILD names the build folder.

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/faults/bench
out=${FAULTS_BUILD:-$root/build/bench_faults}

status=0
for name in "$@"; do
  patch_file=$here/$name.patch
  work=$out/$name

  # header: the bug, the case and the expected lines
  if ! head -1 "$patch_file" 2> /dev/null | grep -q "^deliberate test bug"; then
    echo "MISSED $name: $patch_file is missing or does not start with 'deliberate test bug'"
    status=1
    continue
  fi
  case_name=$(sed -n 's/^case: //p' "$patch_file" | head -1)
  expected=$(sed -n '/^---/q; s/^expect: //p' "$patch_file")
  if [ -z "$case_name" ] || [ -z "$expected" ]; then
    echo "MISSED $name: no case or expected line in $patch_file"
    status=1
    continue
  fi

  # patched copy
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if grep -q "^--- " "$patch_file" && ! patch -s -d "$work" -p1 < "$patch_file" > "$work/patch.log" 2>&1; then
    echo "MISSED $name: the patch does not apply ($(head -1 "$work/patch.log"))"
    status=1
    continue
  fi

  # empty vector set
  extra=""
  if grep -q "^vectors: empty" "$patch_file"; then
    mkdir -p "$work/empty"
    for file in stim expect_down expect_up; do
      printf '// empty vector set\n0\n' > "$work/empty/$file.hex"
    done
    extra="-- +vectors=$work/empty"
  fi

  code=0
  TILE_BUILD=$work TILE_RTL=$work/rtl "$root/tests/tile/run.sh" verilator "$case_name" $extra \
    > "$work/run.txt" 2>&1 || code=$?
  if [ $code = 0 ]; then
    echo "MISSED $name: the run passed"
    status=1
    continue
  fi
  echo "$expected" | while IFS= read -r message; do
    line=$(grep -h -m1 -F -- "$message" "$work/run.txt" "$work/$case_name.verilator.log" 2> /dev/null | head -1)
    if [ -n "$line" ]; then
      echo "caught $name: $line"
    else
      echo "MISSED $name: no line with '$message' (see $work/run.txt)"
      exit 1
    fi
  done || status=1
done
exit $status
