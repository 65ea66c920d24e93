"""Writes resetrace_names.svh for mps_resetrace_tb: probes on a gate-level netlist's tail memory and
on the core reset synchronizer's second stage. Stops when either is missing or found twice."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    tails = []
    seconds = []
    for cell, name in INSTANCE.findall(text):
        plain = name.lstrip("\\")
        if cell == "RM_IHPSG13_1P_256x16_c2_bm_bist":
            tails.append(name)
        elif re.match(r"sg13g2_s?df", cell) and "u_core_reset" in plain and "second_stage" in plain:
            seconds.append(name)
    if len(tails) != 1 or len(seconds) != 1:
        sys.exit(f"names: {len(tails)} tail memories and {len(seconds)} core second stages in {netlist}, not one each")

    def ref(name):
        # an escaped identifier ends at a space
        return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"

    tail, second = ref(tails[0]), ref(seconds[0])
    lines = [
        f"// Written by tests/resetrace/names.py from {netlist.split('/')[-1]}",
        f"wire probe_men = {tail}.A_MEN;",
        f"wire probe_wen = {tail}.A_WEN;",
        f"wire [7:0] probe_addr = {tail}.A_ADDR;",
        f"wire [15:0] probe_din = {tail}.A_DIN;",
        f"wire probe_second_q = {second}.int_fwire_IQ;",
        f"wire probe_second_d = {second}.D;",
        f"wire probe_second_reset_b = {second}.RESET_B;",
        f"task force_second(input logic value); if (value) force {second}.int_fwire_IQ = 1'b1; "
        f"else force {second}.int_fwire_IQ = 1'b0; endtask",
        f"task release_second; release {second}.int_fwire_IQ; endtask",
    ]
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"names: tail memory {tails[0]}, second stage {seconds[0]}")


if __name__ == "__main__":
    main()
