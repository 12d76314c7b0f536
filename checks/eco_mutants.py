# Mutants of an ECO's new logic: reads the mutant lists of sign-off runs and picks those whose place is a
# line that the ECO's RTL patch adds. Every such mutant must be caught, or replaced by sign-off as
# proved to change no output; a survivor, an unread list or too few such mutants fails.
import argparse
import csv
import re
import sys


def added_lines(patch):
    """Lines of each patched file that a unified diff adds, numbered as in the patched file."""
    added, path, line = {}, None, 0
    for text in open(patch):
        if text.startswith("+++ "):
            path = re.sub(r"^b/", "", text[4:].split()[0])
            added[path] = set()
            continue
        if text.startswith("--- ") or path is None:
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
        if hunk:
            line = int(hunk.group(1))
        elif text.startswith("+"):
            added[path].add(line)
            line += 1
        elif text.startswith(" "):
            line += 1
    return added


def on_added_line(row, added):
    """Where a mutant list's row lies on an added line, the text from its place on; else None."""
    place = re.search(r"(rtl/[\w.]+\.v):(\d+):", row["change"])
    if place and int(place.group(2)) in added.get(place.group(1), set()):
        return row["change"][place.start():]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="unified diff of the RTL, paths as a/rtl/... b/rtl/...")
    parser.add_argument("--min", type=int, required=True, help="fewest mutants of the new logic that can judge it")
    parser.add_argument("--key", default="eco1_new_logic_mutants")
    parser.add_argument("lists", nargs="+", help="mutants/mutants.csv of each sign-off run")
    args = parser.parse_args()

    added = added_lines(args.patch)
    if not any(added.values()):
        sys.exit(f"FAIL {args.key}: {args.patch} adds no line")
    # Registers that the added lines assign, to judge a mutant that sign-off gives without a source line
    assigned = set()
    for text in open(args.patch):
        if text.startswith("+") and not text.startswith("+++"):
            assigned |= set(re.findall(r"(\w+)(?:\[[^]]*\])?\s*<=", text))

    failed, found = [], []
    for listing in args.lists:
        try:
            rows = list(csv.DictReader(open(listing)))
        except OSError as error:
            failed.append(f"{listing} unreadable ({error})")
            continue
        if not rows or not {"number", "draw", "verdict", "change"} <= set(rows[0]):
            failed.append(f"{listing} has no mutant rows")
            continue
        run = listing.split("/mutants/")[0]
        for row in rows:
            where = on_added_line(row, added)
            if not re.search(r"rtl/[\w.]+\.v:\d+:", row["change"]):
                # Gates such as memory writes and inverters have no line. One in the logic of a register
                # that the added lines assign counts as the new logic's.
                names = set(re.findall(r"in the logic of \w+\.(\w+)", row["change"])) & assigned
                if not names:
                    print(f"note: {run} mutant {row['number']} has no line and is in the logic of no register "
                          f"of the patch: {row['change'][:120]}")
                    continue
                where = f"(no line) {row['change']}"
            if where is None:
                continue
            found.append(row)
            print(f"{run} mutant {row['number']} ({row['draw']}): {row['verdict']}"
                  f"{' by ' + row['run'] if row.get('run') else ''}: {where}")
            if row["verdict"] not in ("caught", "equivalent"):
                failed.append(f"{run} mutant {row['number']} {row['verdict']}")

    caught = sum(row["verdict"] == "caught" for row in found)
    equivalent = sum(row["verdict"] == "equivalent" for row in found)
    print(f"mutants of the new logic: {len(found)} in {len(args.lists)} runs, {caught} caught, "
          f"{equivalent} proved equivalent")
    if len(found) < args.min:
        failed.append(f"only {len(found)} mutants of the new logic, fewer than {args.min}")
    if failed:
        print(f"FAIL {args.key}: " + "; ".join(failed))
        sys.exit(1)
    print(f"PASS {args.key}")


if __name__ == "__main__":
    main()
