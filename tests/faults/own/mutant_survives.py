# Bad input for checks/eco_mutants.py: copies the first mutant list that holds a caught mutant on a line
# the patch adds, with that mutant's verdict turned to survived.
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("lists", nargs="+")
args = parser.parse_args()

added, path, line = {}, None, 0
for text in open(args.patch):
    if text.startswith("+++ "):
        path = re.sub(r"^b/", "", text[4:].split()[0])
        added[path] = set()
    elif text.startswith("--- ") or path is None:
        continue
    elif re.match(r"@@ ", text):
        line = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
    elif text.startswith("+"):
        added[path].add(line)
        line += 1
    elif text.startswith(" "):
        line += 1

for listing in args.lists:
    rows = list(csv.DictReader(open(listing)))
    for row in rows:
        place = re.search(r"(rtl/[\w.]+\.v):(\d+):", row["change"])
        if place and row["verdict"] == "caught" and int(place.group(2)) in added.get(place.group(1), set()):
            row["verdict"], row["run"] = "survived", ""
            with open(args.out, "w", newline="") as out:
                writer = csv.DictWriter(out, fieldnames=list(rows[0]))
                writer.writeheader()
                writer.writerows(rows)
            print(f"mutant {row['number']} of {listing} now survives")
            sys.exit(0)
sys.exit("no caught mutant of the new logic to turn")
