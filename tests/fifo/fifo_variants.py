#!/usr/bin/env python3

import argparse
import sys

# Each damage is one known bug, written as the text it replaces in the RTL.
DAMAGES = {
    # write_clear without the acknowledge, so a parked vector side clears the
    # pointer while the core side reads
    "clear_without_ack": (
        "assign write_clear = (hold_vec | (wait_vec & flush_pending)) & ack_core_sync;",
        "assign write_clear = hold_vec | (wait_vec & flush_pending);"),
    # The marker goes in while ack_core is still seen, so the core side reads
    # an old word first
    "marker_with_ack": (
        "assign marker_write = vec_waiting & ~ack_core_sync & ~flush_pending & ~flush_request;",
        "assign marker_write = vec_waiting & ~flush_pending & ~flush_request;"),
    # The marker is never written, so the first word after a flush is data
    "no_marker": (
        "assign entry_write = data_write | marker_write;",
        "assign entry_write = data_write;"),
    # ack_core held low through the core reset, so the first acknowledge after
    # a short core reset can be one raised for the old hold
    "ack_low_in_reset": (
        "    if (hold_vec_sync) begin\n"
        "      ack_core <= 1'b1;\n"
        "    end else if (core_rst | ((write_gray_sync == PTR_ZERO) & (read_bin == PTR_ZERO))) begin",
        "    if (core_rst) begin\n"
        "      ack_core <= 1'b0;\n"
        "    end else if (hold_vec_sync) begin\n"
        "      ack_core <= 1'b1;\n"
        "    end else if ((write_gray_sync == PTR_ZERO) & (read_bin == PTR_ZERO)) begin"),
    # write_clear without the pending wait, so a vector reset after ack_core
    # rose leaves a pointer that nobody clears
    "no_pending_clear": (
        "assign write_clear = (hold_vec | (wait_vec & flush_pending)) & ack_core_sync;",
        "assign write_clear = hold_vec & ack_core_sync;"),
    # A request in the waiting state raises hold_vec at once
    "no_pending_hold": (
        "end else if (vec_waiting) begin\n      if (~ack_core_sync) begin",
        "end else if (vec_waiting) begin\n      if (~ack_core_sync | flush_request) begin"),
}


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of fbc_ch_fifo.sv.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--kind", required=True, choices=sorted(DAMAGES))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.rtl, encoding="utf-8") as source:
        text = source.read()
    old, new = DAMAGES[arguments.kind]
    count = text.count(old)
    if count != 1:
        sys.exit(f"fifo_variants: damage {arguments.kind} expects one match, found {count}")
    with open(arguments.out, "w", encoding="utf-8") as target:
        target.write(text.replace(old, new, 1))


if __name__ == "__main__":
    main()
