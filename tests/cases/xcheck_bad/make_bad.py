#!/usr/bin/env python3
import sys
from pathlib import Path

# The output register's full flag loses its reset, so tvalid of HARQ out and
# of the decisions stays unknown while the sink is stalled.
path = Path(sys.argv[1]) / "axis_out_reg.sv"
text = path.read_text()
old = "if (rst || load) full <= rst ? 1'b0 : s_valid;"
if text.count(old) != 1:
    sys.exit(f"make_bad: '{old}' is not in {path} exactly once")
path.write_text(text.replace(old, "if (load) full <= s_valid;"))
print(f"make_bad: reset removed from full in {path}")
