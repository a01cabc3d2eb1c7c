#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

source, output = (Path(argument) for argument in sys.argv[1:3])

# The descriptor gate and the write selects take the write access from a flop, so every descriptor write lands one
# core edge late. The APB payload is still stable then, so the written value is right and only its edge moves.
EDITS = [
    ("  assign desc_open = (write_access && desc_area) || !rst_n;\n",
     "  logic desc_write_late;\n"
     "\n"
     "  always_ff @(posedge clk) begin\n"
     "    if (!rst_n) begin\n"
     "      desc_write_late <= 1'b0;\n"
     "    end else begin\n"
     "      desc_write_late <= write_access;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  assign desc_open = (desc_write_late && desc_area) || !rst_n;\n", 1),
    ("= write_access && desc_area && (desc_index == 4'(index))",
     "= desc_write_late && desc_area && (desc_index == 4'(index))", 2),
]

# The same folder twice edits the copy in place.
if output.resolve() != source.resolve():
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
path = output / "rtl" / "tpf_regs.sv"
text = path.read_text()
for old, new, count in EDITS:
    found = text.count(old)
    if found != count:
        sys.exit(f"found {found} times, expected {count}, in {path}: {old.strip()}")
    text = text.replace(old, new)
path.write_text(text)
print(f"descriptor writes one edge late in {path}")
