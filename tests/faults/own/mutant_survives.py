# Bad input for checks/eco_mutants.py: copies the first mutant list that holds a caught mutant on a line
# the patch adds, with that mutant's verdict turned to survived.
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks"))
from eco_mutants import added_lines, on_added_line  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("lists", nargs="+")
args = parser.parse_args()

added = added_lines(args.patch)
for listing in args.lists:
    rows = list(csv.DictReader(open(listing)))
    for row in rows:
        if row["verdict"] == "caught" and on_added_line(row, added):
            row["verdict"], row["run"] = "survived", ""
            with open(args.out, "w", newline="") as out:
                writer = csv.DictWriter(out, fieldnames=list(rows[0]))
                writer.writeheader()
                writer.writerows(rows)
            print(f"mutant {row['number']} of {listing} now survives")
            sys.exit(0)
sys.exit("no caught mutant of the new logic to turn")
