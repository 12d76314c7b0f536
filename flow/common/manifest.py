# Release manifest: commit, sign-off verdicts and the checksum list of the hand-off views
import argparse
import json
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="checksum list of the views just built")
parser.add_argument("--committed", required=True, help="checksum list committed with the sources")
parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
lines = [f"commit {commit}{' with uncommitted changes' if changed else ''}"]

for entry in args.report:
    level, report = entry.split("=", 1)
    path = pathlib.Path(report)
    if not path.is_file():
        lines.append(f"signoff {level} not run (no {report})")
        continue
    run = json.loads(path.read_text())
    kind = "release" if run.get("release") else "whole run" if not run.get("not_run") else "partial run"
    lines.append(f"signoff {level} {run['verdict']} ({kind}, signoff {run.get('version', '?')})")

built = pathlib.Path(args.files).read_text()
committed = pathlib.Path(args.committed).read_text() if pathlib.Path(args.committed).is_file() else ""
same = built == committed
lines.append(f"views {'equal to' if same else 'DIFFER from'} {args.committed}")
lines.append("")
lines.append(built.rstrip("\n"))
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if not same:
    sys.exit(f"the views differ from {args.committed}; after a change to the layouts, copy {args.files} there")
