#!/usr/bin/env python3
# Top netlist copy with a chain of buffers ahead of one partition's clock pin

import re
import sys
from pathlib import Path

source, copy, instance, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = Path(source).read_text()

# Find the net on the instance's clock pin
pin = re.compile(r"(^\s*\w+\s+" + re.escape(instance) + r"\s*\(\s*\.clk\()([^)]+)(\))", re.M)
match = pin.search(text)
if match is None:
    sys.exit(f"no clock pin of {instance} in {source}")
clock_net = match.group(2).strip()

# Drive the pin from the end of the chain
nets = [clock_net] + [f"late_clock_{instance}_{index}" for index in range(count)]
text = text[:match.start()] + match.group(1) + nets[-1] + match.group(3) + text[match.end():]
cells = "".join(f" wire {net};\n" for net in nets[1:])
cells += "".join(f" BUFx2_ASAP7_75t_L late_clock_buffer_{instance}_{index} (.A({nets[index]}),\n    .Y({nets[index + 1]}));\n"
                 for index in range(count))
end = text.rindex("endmodule")
text = text[:end] + cells + text[end:]

Path(copy).parent.mkdir(parents=True, exist_ok=True)
Path(copy).write_text(text)
print(f"put {count} buffers between {clock_net} and {instance}/clk in {copy}")
