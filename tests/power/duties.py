#!/usr/bin/env python3
"""Load duty and price of each candidate register group from the workload run's DUTY lines."""
import argparse
import collections
import re

# PRICES, release 1.1 sign-off power at the typical corner on the workload run
FLOP_UW = 1.27          # clock pin of a held flip-flop at 1.06 GHz (mean of the 219 configuration flops)
TREE_UW = 0.78          # clock tree per sink of the ungated core clock (2.739 mW over 3,516 sinks)
GATE_IDLE_UW = 0.36     # clock gate with its enable low (the reorder queues' entry gates)
GATE_FULL_UW = 8.0      # clock gate and the root buffer of its net at full rate
CFG_SCALE = 0.943 / 10.0

# group key (module, bind group) -> row label, decision and reason
GROUPS = [
    ("tfu_registers", "configuration+read_data", "configuration registers and read data", "gated",
     "enable: reset or any access"),
    ("tfu_registers", "result_count+outstanding", "result count and outstanding counter", "gated",
     "enable: reset, request accepted or result sent"),
    ("tfu_config", "holding+cfg_rdata", "holding registers and read data (cfg_clk)", "gated",
     "clocked at 100 MHz, so the saving is small"),
    ("tfu_config", "port_registers", "register port input registers (cfg_clk)", "not gated",
     "load every cycle from the ports"),
    ("tfu_reorder", "slot_tag+slot_zero/4", "slot tags and zero flags, by quarter", "gated",
     "eighths save 4 uW more for four more gates"),
    ("tfu_reorder", "slot_valid/4", "slot valid bits, by quarter", "gated",
     "enable takes the registered core reset"),
    ("tfu_reorder", "pending_tag", "pending tag", "gated", "the macro's read enable"),
    ("tfu_reorder", "sres_data+sres_tag:registered", "result output register", "gated",
     "registered superset; sres_ready stays on the data select"),
    ("tfu_reorder", "skid_data+skid_tag", "result skid register", "not gated",
     "loads whenever the skid is empty"),
    ("tfu_dispatch", "dsc_data", "lane descriptor registers", "gated", "enable: the lane's context load"),
    ("tfu_dispatch", "head", "descriptor queue head", "gated", "follows the product stage while empty"),
    ("tfu_dispatch", "second", "descriptor queue second entry", "gated", ""),
    ("tfu_dispatch", "complete_slot", "weight load's completion slot", "not gated",
     "six bits; saves less than a gate's area is worth"),
    ("tfu_dispatch", "read_stage:fetched", "descriptor read stage", "not gated",
     "loads every cycle in the release; see note"),
    ("tfu_dispatch", "product_stage:read_valid", "descriptor product stage", "not gated",
     "loads every cycle in the release; see note"),
    ("tfu_walker", "weight_context:registered", "weight context", "gated",
     "start or active flag, not the walker's grant"),
    ("tfu_cache_request", "creq_addr+creq_tag", "cache request output registers", "not gated",
     "load waits on creqN_ready and the grant; see note"),
    ("tfu_cache_request", "skid_addr+skid_tag", "cache request skid registers", "not gated",
     "loads whenever the skid is empty"),
    ("tfu_reciprocal", "record", "reciprocal records, four lanes", "gated", ""),
    ("tfu_lane_sequencer", "running_sum", "running weight sum, four lanes", "gated",
     "enable is a register output"),
    ("tfu_lane_fifo", "slot_valid/4", "texel FIFO slot valid bits by quarter, four lanes", "gated",
     "enable takes the lane's registered reset"),
]

LANE_MODULES = {"tfu_reciprocal", "tfu_lane_sequencer", "tfu_lane_fifo"}

MODULE_OF_PATH = [
    ("u_registers", "tfu_registers"), ("u_config", "tfu_config"), ("u_reorder", "tfu_reorder"),
    ("u_dispatch", "tfu_dispatch"), ("u_walker", "tfu_walker"), ("u_creq", "tfu_cache_request"),
    ("u_reciprocal", "tfu_reciprocal"), ("u_sequencer", "tfu_lane_sequencer"), ("u_fifo", "tfu_lane_fifo"),
]


def module_of(path):
    for part, module in MODULE_OF_PATH:
        if "." + part + "." in path + ".":
            return module
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    entries = collections.defaultdict(list)
    for line in open(args.log):
        fields = line.split()
        if len(fields) != 7 or fields[0] != "DUTY" or not fields[1].startswith("tfu_tb.dut."):
            continue
        _, path, group, _, bits, loads, cycles = fields
        module = module_of(path)
        if module and int(cycles):
            entries[(module, group)].append((int(bits), int(loads) / int(cycles)))

    rows = []
    total = collections.Counter()
    for module, group, label, decision, reason in GROUPS:
        gates = entries[(module, group)]
        if not gates:
            raise SystemExit(f"no DUTY lines for {module} {group}")
        scale = CFG_SCALE if module == "tfu_config" else 1.0
        bits = sum(width for width, _ in gates)
        duty = sum(width * d for width, d in gates) / bits
        saving = sum(scale * (width * (FLOP_UW + TREE_UW) * (1.0 - d)
                              - (GATE_IDLE_UW + (GATE_FULL_UW - GATE_IDLE_UW) * d)) for width, d in gates)
        if decision == "gated":
            total["lanes" if module in LANE_MODULES else "top"] += saving
        rows.append((label, module, str(bits), f"{100 * duty:.2f}%", f"{saving:.0f}", decision, reason))

    header = ("group", "module", "bits", "duty", "saving uW", "decision", "reason")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by tests/power/duties.py from the workload run (make power-duties).", "",
             rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", f"Gated groups save {total['top']:.0f} uW in the top's own cells and "
              f"{total['lanes']:.0f} uW in the four lanes ({total['lanes'] / 4:.0f} uW a lane)."]
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
