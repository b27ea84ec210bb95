#!/usr/bin/env python3
"""Deliberate fault for the loop check: a copy of pcu_ntest.sv whose decision,
emit and count outputs all leave CYCLES cycles late, as pipeline stages in
the node test would. Usage: late_decision.py SOURCE TARGET [CYCLES]"""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
cycles = int(sys.argv[3]) if len(sys.argv) > 3 else 1
text = source.read_text()
head, body = text.split("\n);\n", 1)
ports = re.findall(r"output logic\s*(\[[^]]*\])?\s*((?:dec|emit|cnt)_\w+)\b", head)
if len(ports) < 10:
    raise SystemExit(f"late_decision: found {len(ports)} decision, emit and count outputs, expected at least 10")
for _, name in ports:
    body = re.sub(rf"\b{name}\b", f"late0_{name}", body)
declarations = ""
registers = ""
for width, name in ports:
    for stage in range(cycles):
        declarations += f"    logic {width or ''} late{stage}_{name};\n"
        following = f"late{stage + 1}_{name}" if stage + 1 < cycles else name
        registers += f"        {following} <= late{stage}_{name};\n"
late = f"\n    always_ff @(posedge clk) begin\n{registers}    end\n"
body = body.replace("endmodule", late + "endmodule", 1)
target.write_text(head + "\n);\n" + declarations + body)
print(f"late_decision: {len(ports)} outputs {cycles} cycles late in {target}")
