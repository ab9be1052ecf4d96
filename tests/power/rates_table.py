#!/usr/bin/env python3
import re
import sys


def duty(count, cycles):
    return f"{count / cycles:.4f}" if cycles else "-"


def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    lines = []
    for row in [heading, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rates_table.py SIM_LOG RATES_TXT PLUSARGS")
    log = open(sys.argv[1]).read()
    plusargs = dict(word[1:].split("=", 1) for word in sys.argv[3].split())

    # RUN
    test = plusargs.get("test")
    late = plusargs.get("late_clock")
    seed = plusargs.get("seed")
    if not test or late not in ("eq", "dm") or not seed:
        sys.exit("power rates FAILED: the plusargs must name the test, the late clock and the seed")
    early = "dm" if late == "eq" else "eq"
    if not re.search(rf"^NOTE clk_to_{late} rises after the other bench clock", log, re.MULTILINE):
        sys.exit(f"power rates FAILED: the run did not report clk_to_{late} rising second (see sim.log)")
    run = f"bench test {test}, clk_to_{late} rising a zero delay after clk_to_{early}, bench seed {seed}"

    # RUN STATE
    window = re.search(r"^RATE window cycles (\d+)$", log, re.MULTILINE)
    exit_code = re.search(r"^SIMULATOR EXIT (\d+)$", log, re.MULTILINE)
    verdict = re.search(r"^BENCH (PASS|FAIL)$", log, re.MULTILINE)
    if not window or not exit_code or not verdict:
        sys.exit("power rates FAILED: the workload run did not reach its end (see sim.log)")
    if verdict.group(1) != "PASS":
        sys.exit(f"power rates FAILED: the run ends with BENCH FAIL ({run}, see sim.log)")
    if int(exit_code.group(1)) != 0:
        sys.exit(f"power rates FAILED: the simulator exited with {exit_code.group(1)}")
    window_cycles = int(window.group(1))
    if window_cycles == 0:
        sys.exit("power rates FAILED: the steady-traffic window held no core cycle")

    # GATES AND SRAMS
    gates = []
    leaks = []
    for match in re.finditer(r"^RATE gate (\S+) cycles (\d+) enable (\d+) test_enable (\d+) open (\d+) "
                             r"output_edges (\d+)$", log, re.MULTILINE):
        name, cycles, enable, test, opened, edges = match.group(1), *map(int, match.groups()[1:])
        gates.append([name, cycles, enable, duty(enable, cycles), test, edges, duty(edges, cycles)])
        if edges != opened:
            leaks.append(f"{name} passed {edges} edges in {opened} cycles with enable or test_enable high")
    if len(gates) != len(re.findall(r"^RATE gate ", log, re.MULTILINE)):
        sys.exit("power rates FAILED: a RATE gate line of sim.log did not parse")
    srams = []
    for match in re.finditer(r"^RATE sram (\S+) cycles (\d+) read (\d+) write (\d+) "
                             r"read_clock_edges (\d+) write_clock_edges (\d+)$", log, re.MULTILINE):
        name, cycles, reads, writes, read_edges, write_edges = match.group(1), *map(int, match.groups()[1:])
        srams.append([name, cycles, reads, duty(reads, cycles), writes, duty(writes, cycles),
                      read_edges, write_edges])
    if not srams:
        sys.exit("power rates FAILED: no SRAM model reported")

    # A gate that passes edges without either enable costs power that no functional test needs to see.
    if leaks:
        print("\n".join(leaks))
        sys.exit(f"power rates FAILED: {len(leaks)} of {len(gates)} clock gates pass another number of edges "
                 "than their enables opened")

    # TABLE
    lines = [f"Run: {run}, BENCH PASS", f"Window: {window_cycles} core cycles of steady traffic", ""]
    if gates:
        lines += table(["clock gate", "cycles", "enable", "duty", "test_enable", "output edges", "output duty"],
                       sorted(gates))
    else:
        lines.append("no clock gate found")
    lines.append("")
    lines += table(["SRAM", "cycles", "reads", "read duty", "writes", "write duty", "rclk edges", "wclk edges"],
                   sorted(srams))
    text = "\n".join(lines) + "\n"
    open(sys.argv[2], "w").write(text)
    print(text, end="")

    if not gates:
        sys.exit("power rates FAILED: no clock gate found")
    print(f"power rates: {len(gates)} clock gates and {len(srams)} SRAMs, {run}")


if __name__ == "__main__":
    main()
