#!/usr/bin/env python3
import sys
from pathlib import Path

# Four faults, each switched on by its own plusarg, so one build serves all four runs:
# +plant_v2c wraps V2C instead of saturating it, +plant_stall keeps a queue-full stall
# raised for ever, +plant_hold does the same to a read-ahead stall, and +plant_record
# makes the read-ahead fetch the oldest record still waiting for its write-back, ahead
# of that write.
PLANTS = {
    "check_lane.sv": [
        ("  logic [7:0]        v2c;\n",
         "  logic [7:0]        v2c;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_v2c\");\n"),
        ("        v2c = 8'sd127;", "        v2c = planted ? diff[7:0] : 8'sd127;"),
        ("        v2c = -8'sd127;", "        v2c = planted ? diff[7:0] : -8'sd127;"),
    ],
    "posterior_store.sv": [
        ("  localparam int W = LANES * 8;\n",
         "  localparam int W = LANES * 8;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_stall\");\n"),
        ("      queue_stall <= |preempt;", "      queue_stall <= |preempt || (planted && queue_stall);"),
    ],
    "check_store.sv": [
        ("  logic [1:0]        ra_rows;          // row accesses of the record\n",
         "  logic [1:0]        ra_rows;          // row accesses of the record\n"
         "  logic planted;\n  initial planted = $test$plusargs(\"plant_record\");\n"),
        ("      ra_rec_row <= rst ? '0 : desc_entry[0][34:24];",
         "      ra_rec_row <= rst ? '0 : (planted && wq_count != 3'd0) ? wq_row[0] : desc_entry[0][34:24];"),
        ("  assign want_rec_write = wb_busy && wb_issued != wb_rows;",
         "  assign want_rec_write = wb_busy && wb_issued != wb_rows && !(planted && want_rec_read);"),
        ("      ra_stall <= need_next && !((ra_ready && !consume) || ra_done);",
         "      ra_stall <= (need_next && !((ra_ready && !consume) || ra_done)) || (held && ra_stall);"),
        ("  logic planted;\n", "  logic planted;\n  logic held;\n  initial held = $test$plusargs(\"plant_hold\");\n"),
    ],
}

folder = Path(sys.argv[1])
for name, edits in PLANTS.items():
    path = folder / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"make_bad: '{old.strip()}' is not in {path} exactly once")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"make_bad: {len(edits)} edits in {path}")
