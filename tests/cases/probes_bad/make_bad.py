#!/usr/bin/env python3
import sys
from pathlib import Path

# Seven faults, each switched on by its own plusarg, so one build serves all seven runs:
# +plant_v2c wraps V2C instead of saturating it, +plant_stall keeps a queue-full stall
# raised for ever, +plant_hold does the same to a read-ahead stall, +plant_copy leaves
# out_full out of the stall copy of lanes 8 to 11, +plant_record makes the read-ahead
# fetch the oldest record still waiting for its write-back, ahead of that write, and
# +plant_stage adds a pipeline register, frozen by the stall like the others, between
# the inverse rotator and the write queues. +plant_lift gives Z = 28 the exponent 1 in the
# lifting table, so it decodes on two lanes of 14 words instead of four of 7, and the
# testbench's core window check must fail.
PLANTS = {
    "desc_intake.sv": [
        ("  logic [6:0] lift;\n",
         "  logic [6:0] lift;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_lift\");\n"),
        ("      9'd28:  lift = {1'b1, 3'd3, 3'd2};\n",
         "      9'd28:  lift = {1'b1, 3'd3, planted ? 3'd1 : 3'd2};\n"),
    ],
    "decoder.sv": [
        ("  assign stall_next = queue_stall_next | ra_stall_next | out_full_next;\n",
         "  assign stall_next = queue_stall_next | ra_stall_next | out_full_next;\n  logic wrong_copy;\n"
         "  initial wrong_copy = $test$plusargs(\"plant_copy\");\n"),
        ("      copy <= stall_next;\n",
         "      copy <= (wrong_copy && g == 2) ? queue_stall_next | ra_stall_next : stall_next;\n"),
        ("  logic [W-1:0] write_word;\n",
         "  logic [W-1:0] write_word;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_stage\");\n"
         "  tag_t tb3;\n  logic [W-1:0] write_late;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (advance) begin\n      tb3 <= tb2;\n      write_late <= write_word;\n    end\n"
         "    if (rst[0]) tb3.valid <= 1'b0;\n  end\n"),
        ("    .push_valid(tb2.valid && !tb2.ext),\n    .push_bank(tb2.bank),\n    .push_addr(tb2.addr),\n"
         "    .push_data(write_word),\n",
         "    .push_valid(planted ? tb3.valid && !tb3.ext : tb2.valid && !tb2.ext),\n"
         "    .push_bank(planted ? tb3.bank : tb2.bank),\n    .push_addr(planted ? tb3.addr : tb2.addr),\n"
         "    .push_data(planted ? write_late : write_word),\n"),
    ],
    "check_lane.sv": [
        ("  logic [7:0]        v2c;\n",
         "  logic [7:0]        v2c;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_v2c\");\n"),
        ("        v2c = 8'sd127;", "        v2c = planted ? diff[7:0] : 8'sd127;"),
        ("        v2c = -8'sd127;", "        v2c = planted ? diff[7:0] : -8'sd127;"),
    ],
    "posterior_store.sv": [
        ("  localparam int W = LANES * 8;\n",
         "  localparam int W = LANES * 8;\n  logic planted;\n  initial planted = $test$plusargs(\"plant_stall\");\n"),
        ("  assign queue_stall_next = !rst && |preempt;",
         "  assign queue_stall_next = !rst && (|preempt || (planted && queue_stall));"),
    ],
    "check_store.sv": [
        ("  logic [1:0]        ra_rows;          // row accesses of the record\n",
         "  logic [1:0]        ra_rows;          // row accesses of the record\n"
         "  logic planted;\n  initial planted = $test$plusargs(\"plant_record\");\n"),
        ("      ra_rec_row <= rst ? '0 : desc_entry[0][34:24];",
         "      ra_rec_row <= rst ? '0 : (planted && wq_count != 3'd0) ? wq_row[0] : desc_entry[0][34:24];"),
        ("  assign want_rec_write = wb_busy && wb_issued != wb_rows;",
         "  assign want_rec_write = wb_busy && wb_issued != wb_rows && !(planted && want_rec_read);"),
        ("  assign ra_stall_next = !rst && need_next && !((ra_ready && !consume) || ra_done);",
         "  assign ra_stall_next = !rst && ((need_next && !((ra_ready && !consume) || ra_done)) || (held && ra_stall));"),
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
