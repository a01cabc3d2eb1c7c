#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

source, output = (Path(argument) for argument in sys.argv[1:3])

# The line valid gates and flops take the fill's set from a flop, so a filled line turns VALID one core edge late.
EDITS = [
    ("  // LINE VALID FLOPS\n",
     "  logic       fill_set_late;\n"
     "  logic [7:0] fill_row_late;\n"
     "\n"
     "  always_ff @(posedge clk) begin\n"
     "    if (!rst_n) begin\n"
     "      fill_set_late <= 1'b0;\n"
     "    end else begin\n"
     "      fill_set_late <= fill_set_valid;\n"
     "    end\n"
     "    fill_row_late <= fill_row;\n"
     "  end\n"
     "\n"
     "  // LINE VALID FLOPS\n", 1),
    ("(fill_set_valid && (fill_row[7:4] == 4'(group)))", "(fill_set_late && (fill_row_late[7:4] == 4'(group)))", 1),
    ("fill_set_valid && (fill_row == 8'(16 * group + offset))",
     "fill_set_late && (fill_row_late == 8'(16 * group + offset))", 1),
]

if output.exists():
    shutil.rmtree(output)
shutil.copytree(source, output)
path = output / "rtl" / "tpf_stage_tags.sv"
text = path.read_text()
for old, new, count in EDITS:
    found = text.count(old)
    if found != count:
        sys.exit(f"found {found} times, expected {count}, in {path}: {old.strip()}")
    text = text.replace(old, new)
path.write_text(text)
print(f"fills set their line valid one edge late in {path}")
