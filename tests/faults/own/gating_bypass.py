"""Copy of the tile netlist whose clock entry gate is replaced by a buffer."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.search(r"ICGx\d+_ASAP7_75t_\w+ (\\\S+ |\S+)\s*\(([^;]*)\);", text)
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", gate.group(2)))
buffer = f"BUFx2_ASAP7_75t_R {gate.group(1)} (.A({pins['CLK']}),\n    .Y({pins['GCLK']}));"
text = text[:gate.start()] + buffer + text[gate.end():]
open(target, "w").write(text)
print(f"gating_bypass: {gate.group(1).strip()} replaced by a buffer in {target}")
