#!/usr/bin/env python3
# ==========================================================================
# bridge_trace.py : bridge proof counterexample as a timed table
# ==========================================================================
"""Usage: bridge_trace.py TRACE.vcd OUT.txt

Reads the counterexample of a bridge proof task and writes one line per
solver step, with its time in units of 1/9 ns, then the same run in
nanoseconds as clock edges, reset pulses and bus values, for a directed
bench case. Step 1 is time 0, and every later step is an instant at which
one clock or both rise. Inputs listed for a step hold from the middle of
the interval before it to the middle of the interval after it.
"""

import sys

TOP = "bridge_proof"
STATES = ["Idle", "Wait", "Request", "Settle", "Confirm", "Error", "ErrorLast"]
UNIT_NS = 1.0 / 9.0


def read_vcd(path):
    codes = {}
    scope = []
    steps = {}
    values = {}
    time = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps[time // 10] = dict(values)
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    if time is not None and time % 10 == 0:
        steps[time // 10] = dict(values)
    return [steps[index] for index in sorted(steps)]


def number(step, name):
    text = step.get(f"{TOP}.{name}")
    if text is None:
        return None
    if any(char not in "01" for char in text):
        return None
    return int(text, 2)


def bit(step, name):
    value = number(step, name)
    return "-" if value is None else str(value)


def hexa(step, name, digits):
    value = number(step, name)
    return "-" * digits if value is None else format(value, f"0{digits}x")


def main():
    source, target = sys.argv[1:3]
    steps = read_vcd(source)

    # The trace ends with a copy of the failing step
    while len(steps) > 2 and all(value == steps[-2].get(name) for name, value in steps[-1].items()
                                 if name != "smt_step"):
        steps.pop()

    # Step 1 is time 0; each later step lies advance units after the one before
    times = [None, 0]
    for index in range(1, len(steps) - 1):
        times.append(times[-1] + number(steps[index], "advance"))

    bridge = "u_unit.u_bridge"
    core_view = f"{TOP}.{bridge}.core_hrst_n" in steps[-1]
    header = ("step  units      ns  clk hclk  rst_n hresetn  hsel htrans hwrite haddr hwdata    hready  "
              "hreadyout hresp  state      request ack_sync ready_sync" + ("  core_hrst_n" if core_view else "") +
              "  core_rst_n request_sync armed ack_q  reg_valid reg_write reg_addr  event")
    lines = [header]
    events_ns = []
    for index in range(1, len(steps)):
        step = steps[index]
        state = number(step, f"{bridge}.state_q")
        events = []
        if number(step, "start"):
            kind = "write" if number(step, "hwrite") else "read"
            events.append(f"address phase, {kind} of {number(step, 'haddr'):03x}")
        if number(step, "perform"):
            kind = "write" if number(step, "reg_write") else "read"
            events.append(f"core performs {kind} of {number(step, 'reg_addr') * 4:03x}")
        if number(step, "finish"):
            events.append("bus answers " + ("ERROR" if number(step, "hresp") else "OKAY"))
        if number(step, "cut"):
            events.append("transfer cut by the fabric reset")
        line = (f"{index:4d}  {times[index]:5d}  {times[index] * UNIT_NS:6.3f}  "
                f"{'^' if number(step, 'clk') else ' ':>3} {'^' if number(step, 'hclk') else ' ':>4}  "
                f"{bit(step, 'rst_n'):>5} {bit(step, 'hresetn'):>7}  "
                f"{bit(step, 'hsel'):>4} {bit(step, 'htrans'):>6} {bit(step, 'hwrite'):>6} "
                f"{hexa(step, 'haddr', 3):>5} {hexa(step, 'hwdata', 8)}  {bit(step, 'hready'):>6}  "
                f"{bit(step, 'hreadyout'):>9} {bit(step, 'hresp'):>5}  "
                f"{STATES[state] if state is not None and state < len(STATES) else '-':<10} "
                f"{bit(step, f'{bridge}.request_q'):>7} {bit(step, f'{bridge}.ack_sync'):>8} "
                f"{bit(step, f'{bridge}.core_ready_sync'):>10}"
                + (f"  {bit(step, f'{bridge}.core_hrst_n'):>11}" if core_view else "") +
                f"  {bit(step, 'core_rst_n'):>10} {bit(step, f'{bridge}.request_sync'):>12} "
                f"{bit(step, f'{bridge}.armed_q'):>5} {bit(step, f'{bridge}.ack_q'):>5}  "
                f"{bit(step, 'reg_valid'):>9} {bit(step, 'reg_write'):>9} "
                f"{hexa(step, 'reg_addr', 3):>8}  {'; '.join(events)}")
        lines.append(line.rstrip())
        for event in events:
            events_ns.append(f"{times[index] * UNIT_NS:8.3f} ns  {event}")

    # Replay in nanoseconds
    def middle(index):
        if index >= len(steps) - 1:
            return (times[index] + 4) * UNIT_NS
        return (times[index] + times[index + 1]) / 2 * UNIT_NS

    lines.append("")
    for clock in ("clk", "hclk"):
        edges = [f"{times[index] * UNIT_NS:.3f}" for index in range(2, len(steps)) if number(steps[index], clock)]
        lines.append(f"{clock} rising edges (ns): " + " ".join(edges))
    for reset in ("rst_n", "hresetn"):
        pulses = []
        low_from = None
        for index in range(1, len(steps)):
            low = number(steps[index], reset) == 0
            if low and low_from is None:
                low_from = 0.0 if index == 1 else middle(index - 1)
            if not low and low_from is not None:
                pulses.append(f"{low_from:.3f} to {middle(index - 1):.3f}")
                low_from = None
        if low_from is not None:
            pulses.append(f"{low_from:.3f} to the end")
        lines.append(f"{reset} low (ns): " + ", ".join(pulses))
    lines.append("Bus values, each applied from the time given until the next line:")
    previous = None
    for index in range(1, len(steps)):
        step = steps[index]
        bus = (f"hsel {bit(step, 'hsel')} htrans {bit(step, 'htrans')} hwrite {bit(step, 'hwrite')} "
               f"haddr {hexa(step, 'haddr', 3)} hsize {bit(step, 'hsize')} hready {bit(step, 'hready')} "
               f"hwdata {hexa(step, 'hwdata', 8)}")
        if bus != previous:
            begin = 0.0 if index == 1 else middle(index - 1)
            lines.append(f"  {begin:8.3f} ns  {bus}")
            previous = bus
    lines.append("Events:")
    lines.extend(f"  {event}" for event in events_ns)

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
