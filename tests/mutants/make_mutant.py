#!/usr/bin/env python3
# =============================================================================
# make_mutant.py    Copy of rtl/ with one surviving mutant applied
# =============================================================================

import pathlib
import shutil
import sys

# Each mutant is a list of (file, text, replacement), and each text must occur
# exactly once, so that an edit of rtl/ that moves the line stops the script
# instead of leaving a copy equal to the RTL.
MUTANTS = {
    "fifo_reset_age": [
        ("tce_spill_fifo.v",
         "trc_reset_age_q <= {trc_reset_age_q[6:0], trc_reset};",
         "trc_reset_age_q <= {trc_reset_age_q[6:4], 1'b0, trc_reset_age_q[2:0], trc_reset};"),
    ],
    # The handshake module also serves the noc side, so the trc instance gets
    # a renamed copy of it with the stuck bit, appended to the same file.
    "trc_answer_bit60": [
        ("tce_reg_ring.v",
         "  tce_handshake #(\n    .REQUEST_WIDTH  (37),\n    .RESPONSE_WIDTH (64)\n  ) u_trc_handshake (",
         "  tce_handshake_bit60 #(\n    .REQUEST_WIDTH  (37),\n    .RESPONSE_WIDTH (64)\n  ) u_trc_handshake ("),
        ("tce_handshake.v",
         "endmodule",
         "endmodule\n\n@BIT60_COPY@"),
    ],
    "history_time_bit45": [
        ("tce_trace_in.v",
         "history_time <= history_time + 48'd1;",
         "history_time <= (history_time + 48'd1) & ~(48'd1 << 45);"),
    ],
    "noc_free": [
        ("tce_reg_ring.v",
         "assign noc_free  = ~noc_busy & ~noc_in_reset;",
         "assign noc_free  = ~noc_busy & 1'b1;"),
    ],
    "noc_status_early": [
        ("tce_reg_ring.v",
         "  always @(posedge noc_copy_clock) begin\n"
         "    if (noc_reset)\n"
         "      noc_answer_data <= 64'd0;\n"
         "    else\n"
         "      noc_answer_data <= noc_status;\n"
         "  end",
         "  always @(posedge noc_clk) begin\n"
         "    if (noc_reset)\n"
         "      noc_answer_data <= 64'd0;\n"
         "    else if (!noc_pending_q)\n"
         "      noc_answer_data <= noc_status;\n"
         "  end"),
    ],
    # Not a mutant of the draw: a copy that clears the write pointer in the
    # first cycle of rst_trc_n, on which the pointer rule proof must fail.
    "fifo_reset_now": [
        ("tce_spill_fifo.v",
         "assign write_reset_clear = trc_reset & trc_reset_age_q[7];",
         "assign write_reset_clear = trc_reset;"),
    ],
    # Not a mutant of the draw: a copy that places no restart record at the
    # first live group, so that the first segment's entry waits for a later
    # record, on which the index offset proof must fail.
    "first_restart_lost": [
        ("tce_trace_in.v",
         "  assign live_restart = live_keep & (t2_first_live | restart_due);",
         "  assign live_restart = live_keep & restart_due;"),
    ],
    # Not a mutant of the draw: a copy that gives a literal 67 bits, on which
    # the code length proof must fail.
    "literal_67": [
        ("tce_encoder.v",
         "      KIND_LITERAL: length_next = 7'd66;",
         "      KIND_LITERAL: length_next = 7'd67;"),
    ],
    # Not a mutant of the draw: a copy that pauses at a fill of 120 words,
    # which leaves too little room for the words on their way, on which the
    # overflow proof must fail.
    "pause_at_120": [
        ("tce_decimator.v",
         "  assign fill_at_112   = fifo_fill >= 8'd112;",
         "  assign fill_at_112   = fifo_fill >= 8'd120;"),
    ],
    # Not a mutant of the draw: a copy that writes each entry to the page of
    # the last read, on which the index table proof must fail.
    "index_write_misrouted": [
        ("tce_index_table.v",
         "    .address      (index_write_enable ? index_write_page : read_address),",
         "    .address      (read_address),"),
    ],
    # Not a mutant of the draw: a copy whose noc side stays ready while it
    # clears, on which the fill rule proof must fail.
    "ready_through_clear": [
        ("tce_spill_fifo.v",
         "      ready_q <= noc_config_loaded & ~clearing_q;",
         "      ready_q <= noc_config_loaded;"),
    ],
    # Not a mutant of the draw: a copy that answers with the value held since
    # reset, on which the NOC_STATUS sample proof must fail.
    "noc_status_stale": [
        ("tce_reg_ring.v",
         "      noc_answer_data <= noc_status;",
         "      noc_answer_data <= noc_answer_data;"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit("usage: make_mutant.py {%s} RTL_DIR OUT_DIR" % ",".join(MUTANTS))
    name, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])

    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    handshake = (source / "tce_handshake.v").read_text()
    body = handshake[handshake.index("module tce_handshake #("):]
    bit60_copy = body.replace("module tce_handshake #(", "module tce_handshake_bit60 #(", 1)
    stuck = "      target_response_data_q <= target_response_data;"
    if body.count(stuck) != 1:
        sys.exit("make_mutant.py: tce_handshake.v no longer loads target_response_data_q in one line")
    bit60_copy = bit60_copy.replace(stuck, stuck + "\n    target_response_data_q[60] <= 1'b0;", 1)

    for file_name, text, replacement in MUTANTS[name]:
        path = target / file_name
        content = path.read_text()
        replacement = replacement.replace("@BIT60_COPY@", bit60_copy.rstrip("\n"))
        count = content.count(text)
        if count != 1:
            sys.exit("make_mutant.py: %s: %d matches in %s, expected 1" % (name, count, file_name))
        path.write_text(content.replace(text, replacement))

    print("make_mutant.py: %s applied in %s" % (name, target))


if __name__ == "__main__":
    main()
