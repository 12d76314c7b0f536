"""Copy of a netlist with one scan chain cut: one flop's scan input tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
# A flop in the middle of the file sits inside a chain, away from the scan_in buffers.
cut = inputs[len(inputs) // 2]
text = text[:cut.start()] + ".SI(1'b0)" + text[cut.end():]
open(target, "w").write(text)
print(f"scan_cut: scan input {cut.group(1)} tied low in {target}")
