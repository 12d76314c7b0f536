# Sums the clamp checker's live-slot counts of one log: awk -v cells=N -f clamp_counts.awk LOG
# Exits 1 unless exactly N cells reported and each saw a live slot at both clamps.
/^CLAMPS / {
  sub(/^[^:]*:/, "")
  gsub(/t3|y1/, "")
  gsub(/[^0-9]+/, " ")
  $0 = $0
  seen++
  t3 += $1
  zero += $2
  y1 += $3
  if (least == "" || $1 < least) least = $1
  if ($3 < least) least = $3
}

END {
  if (seen != cells || least == 0) {
    printf "clamp checker: %d of %d cells reported, fewest live slots %d\n", seen, cells, least
    exit 1
  }
  printf "live slots t3 %d, y1 %d (%d zero vectors), at least %d a cell\n", t3, y1, zero, least
}
