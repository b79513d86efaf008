#!/usr/bin/env python3
# Skewed reset crossing copies

import argparse
import pathlib
import re
import sys

# Arrival differences in picoseconds, assumed and not taken from a layout.
# Each is a small fraction of a period and wider than the reset testbench's
# sweep step (5 ps on core_clk, 50 ps on ring_clk, 5 ps around the load edge
# of a status read), so that the sweep hits it.
TOGGLE_CLEAR_LAG_PS = 40
COPY_LAG_PS = 20
ACCEPT_LAG_PS = 100
STATUS_CLEAR_LAG_PS = 40

# Bits of the configuration (166 in all) from which the enable arrives late
LATE_FROM_BIT = 83

NAME = "skew_crossing"


class PatternMissing(Exception):
    pass


# Replace the one match, or stop when it is missing or repeated
def replace_once(text, pattern, replacement, what):
    matches = list(re.finditer(pattern, text))
    if not matches:
        raise PatternMissing(f"{what} not found, so the skew cannot be placed")
    if len(matches) > 1:
        raise PatternMissing(f"{what} found {len(matches)} times, expected once")
    return text[:matches[0].start()] + matches[0].expand(replacement) + text[matches[0].end():]


def skew_ring_cdc(text):
    # Find the clear of the toggle synchronizer
    found = re.findall(r"sync_cell #\(\.STAGES\(2\)\) u_config_sync \(\n"
                       r"    \.clk   \(core_clk\),\n"
                       r"    \.rst_n \((\w+)\),\n", text)
    if len(found) != 1:
        raise PatternMissing(f"u_config_sync with a named clear found {len(found)} times, expected once")
    clear = found[0]
    print(f"{NAME}: ring_cdc clears u_config_sync with {clear}")

    # Delay the clear of toggle_last
    text = replace_once(
        text,
        r"(  always_ff @\(posedge core_clk or negedge )" + clear + r"\) begin\n"
        r"    if \(!" + clear + r"\) begin\n"
        r"      toggle_last <= 1'b0;\n",
        r"\1toggle_last_rst_n) begin\n"
        r"    if (!toggle_last_rst_n) begin\n"
        r"      toggle_last <= 1'b0;\n",
        f"toggle_last cleared by {clear}")
    text = replace_once(
        text,
        r"(  logic    copy;\n)",
        r"\1  logic    toggle_last_rst_n;\n  logic    copy_late;\n\n"
        f"  localparam realtime TOGGLE_CLEAR_LAG = {TOGGLE_CLEAR_LAG_PS}ps;\n"
        f"  localparam realtime COPY_LAG = {COPY_LAG_PS}ps;\n\n"
        f"  // Model the later arrival of the clear at toggle_last\n"
        f"  assign #(TOGGLE_CLEAR_LAG) toggle_last_rst_n = {clear};\n",
        "declaration of copy")

    # Delay copy at the strobes, config_loaded and the upper configuration bits
    text = replace_once(
        text,
        r"(  assign copy = toggle_seen \^ toggle_last;\n)",
        r"\1\n  // Model the later arrival of copy at part of its loads\n"
        r"  assign #(COPY_LAG) copy_late = copy;\n",
        "assignment of copy")
    text = replace_once(
        text,
        r"      cmd_restart    <= copy & holding_restart;\n"
        r"      cmd_bist_start <= copy & holding_bist_start;\n"
        r"      if \(copy\) begin\n"
        r"        config_pending <= holding_config;\n"
        r"        config_loaded  <= 1'b1;\n"
        r"      end\n",
        "      cmd_restart    <= copy_late & holding_restart;\n"
        "      cmd_bist_start <= copy_late & holding_bist_start;\n"
        "      if (copy) begin\n"
        f"        config_pending[{LATE_FROM_BIT - 1}:0] <= holding_config[{LATE_FROM_BIT - 1}:0];\n"
        "      end\n"
        "      if (copy_late) begin\n"
        f"        config_pending[$bits(config_t)-1:{LATE_FROM_BIT}] <= "
        f"holding_config[$bits(config_t)-1:{LATE_FROM_BIT}];\n"
        "        config_loaded <= 1'b1;\n"
        "      end\n",
        "copy into config_pending, config_loaded and the command strobes")

    # Delay the clear of the status copy's upper half
    text = skew_status_copy(text)
    return text


# Releases 1.4 and 1.5 clear status_copy with acknowledge, release 1.6 in a
# block of its own
STATUS_WITH_ACKNOWLEDGE = (
    r"(  always_ff @\(posedge ring_clk or negedge (\w+)\) begin\n"
    r"    if \(!\2\) begin\n"
    r"      acknowledge <= 1'b0;\n)"
    r"      status_copy <= '0;\n"
    r"(    end else if \(request_seen != acknowledge\) begin\n"
    r"      acknowledge <= request_seen;\n)"
    r"      status_copy <= status_held;\n"
    r"(    end\n"
    r"  end\n)")
STATUS_ALONE = (
    r"  always_ff @\(posedge ring_clk or negedge (\w+)\) begin\n"
    r"    if \(!\1\) begin\n"
    r"      status_copy <= '0;\n"
    r"    end else if \(request_seen != acknowledge\) begin\n"
    r"      status_copy <= status_held;\n"
    r"    end\n"
    r"  end\n")


def status_halves(clear):
    return ("  // Model the later arrival of the clear at the upper half of status_copy\n"
            f"  assign #(STATUS_CLEAR_LAG) status_upper_rst_n = {clear};\n"
            "\n"
            f"  always_ff @(posedge ring_clk or negedge {clear}) begin\n"
            f"    if (!{clear}) begin\n"
            "      status_copy[31:0] <= '0;\n"
            "    end else if (request_seen != acknowledge) begin\n"
            "      status_copy[31:0] <= status_held[31:0];\n"
            "    end\n"
            "  end\n"
            "\n"
            "  always_ff @(posedge ring_clk or negedge status_upper_rst_n) begin\n"
            "    if (!status_upper_rst_n) begin\n"
            "      status_copy[63:32] <= '0;\n"
            "    end else if (request_seen != acknowledge) begin\n"
            "      status_copy[63:32] <= status_held[63:32];\n"
            "    end\n"
            "  end\n")


def skew_status_copy(text):
    # Find the one block that clears and loads status_copy
    what = "status_copy loaded on a new request"
    found = [(match, True) for match in re.finditer(STATUS_WITH_ACKNOWLEDGE, text)]
    found += [(match, False) for match in re.finditer(STATUS_ALONE, text)]
    if not found:
        raise PatternMissing(f"{what} not found, so the skew cannot be placed")
    if len(found) > 1:
        raise PatternMissing(f"{what} found {len(found)} times, expected once")
    match, with_acknowledge = found[0]

    # Split the copy in two halves, keeping the handshake where it was
    if with_acknowledge:
        clear = match.group(2)
        replacement = match.group(1) + match.group(3) + match.group(4) + "\n" + status_halves(clear)
    else:
        clear = match.group(1)
        replacement = status_halves(clear)
    print(f"{NAME}: ring_cdc clears status_copy with {clear}"
          f"{', beside acknowledge' if with_acknowledge else ', in a block of its own'}")
    text = text[:match.start()] + replacement + text[match.end():]

    return replace_once(
        text,
        r"(  logic    acknowledge;\n)",
        r"\1  logic    status_upper_rst_n;\n\n"
        f"  localparam realtime STATUS_CLEAR_LAG = {STATUS_CLEAR_LAG_PS}ps;\n",
        "declaration of acknowledge")


def skew_ctrl_ring(text):
    # Delay accept at part of the holding register and at the toggle
    text = replace_once(
        text,
        r"(  logic             accept;\n)",
        r"\1  logic             accept_late;\n\n"
        f"  localparam realtime ACCEPT_LAG = {ACCEPT_LAG_PS}ps;\n",
        "declaration of accept")
    text = replace_once(
        text,
        r"(  assign accept        = write_request & ~core_in_reset;\n)",
        r"\1\n  // Model the later arrival of accept at part of its loads\n"
        r"  assign #(ACCEPT_LAG) accept_late = accept;\n",
        "assignment of accept")
    text = replace_once(
        text,
        r"  always_ff @\(posedge ring_clk\) begin\n"
        r"    if \(accept\) begin\n"
        r"      holding_config     <= frame_config;\n"
        r"      holding_restart    <= frame\[1\];\n"
        r"      holding_bist_start <= frame\[2\];\n"
        r"    end\n"
        r"  end\n",
        "  always_ff @(posedge ring_clk) begin\n"
        "    if (accept) begin\n"
        f"      holding_config[{LATE_FROM_BIT - 1}:0] <= frame_config[{LATE_FROM_BIT - 1}:0];\n"
        "    end\n"
        "    if (accept_late) begin\n"
        f"      holding_config[$bits(config_t)-1:{LATE_FROM_BIT}] <= "
        f"frame_config[$bits(config_t)-1:{LATE_FROM_BIT}];\n"
        "      holding_restart    <= frame[1];\n"
        "      holding_bist_start <= frame[2];\n"
        "    end\n"
        "  end\n",
        "holding register loaded on accept")
    text = replace_once(
        text,
        r"    end else if \(accept\) begin\n"
        r"      config_toggle <= ~config_toggle;\n",
        "    end else if (accept_late) begin\n"
        "      config_toggle <= ~config_toggle;\n",
        "config_toggle flipped on accept")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write copies of ring_cdc.sv and ctrl_ring.sv with reset "
                                                 "and enable arrival differences")
    parser.add_argument("source", type=pathlib.Path, help="folder that holds ring_cdc.sv and ctrl_ring.sv")
    parser.add_argument("out", type=pathlib.Path, help="folder for the skewed copies")
    args = parser.parse_args()

    print(f"{NAME}: toggle_last clear {TOGGLE_CLEAR_LAG_PS} ps, copy {COPY_LAG_PS} ps, "
          f"accept {ACCEPT_LAG_PS} ps late, from configuration bit {LATE_FROM_BIT} up, "
          f"status_copy[63:32] clear {STATUS_CLEAR_LAG_PS} ps late")

    # Skew both files before writing either, so that a refusal leaves no copy
    copies = {}
    for name, skew in (("ring_cdc.sv", skew_ring_cdc), ("ctrl_ring.sv", skew_ctrl_ring)):
        source = args.source / name
        if not source.is_file():
            print(f"{NAME}: FAIL {source} is missing")
            return 1
        try:
            copies[name] = skew(source.read_text())
        except PatternMissing as error:
            print(f"{NAME}: FAIL {source}: {error}")
            return 1

    # Write the copies
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        (args.out / name).write_text(text)
        print(f"{NAME}: wrote {args.out / name} from {args.source / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
