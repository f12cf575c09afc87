#!/usr/bin/env python3
"""Cut a window out of a VCD file for one scope: its definitions, every value at the window's start and the
changes inside the window."""

import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(vcd, scope):
    """The header cut to the scope's subtree, the codes of its bit and vector variables, and the time unit in ns."""
    kept = []
    codes = set()
    path = []
    scale = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip() or next(vcd).strip()
            number = "".join(ch for ch in text if ch.isdigit()) or "1"
            scale = int(number) * UNITS[text.lstrip("0123456789 ")]
            kept.append(f"$timescale {text} $end\n")
        elif words[0] == "$scope":
            path.append(words[2])
            if path[: len(scope)] == scope[: len(path)]:
                kept.append(line)
        elif words[0] == "$upscope":
            if path[: len(scope)] == scope[: len(path)]:
                kept.append(line)
            path.pop()
        elif words[0] == "$var":
            if path[: len(scope)] == scope and words[1] in ("wire", "reg", "logic", "bit", "tri", "supply0", "supply1"):
                kept.append(line)
                codes.add(words[3])
        elif words[0] == "$enddefinitions":
            kept.append(line)
            break
    if scale is None:
        sys.exit("vcd_window: no $timescale in the header")
    return kept, codes, scale


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: vcd_window.py IN.vcd OUT.vcd SCOPE FROM_NS TO_NS")
    source, target, scope, start_ns, end_ns = sys.argv[1:6]
    scope = scope.split(".")
    with open(source) as vcd:
        header, codes, scale = read_header(vcd, scope)
        if not codes:
            sys.exit(f"vcd_window: no variables under {'.'.join(scope)}")
        start = round(float(start_ns) / scale)
        end = round(float(end_ns) / scale)

        values = {}
        time = 0
        opened = False
        with open(target, "w") as out:
            out.writelines(header)
            for line in vcd:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time > end:
                        break
                    if not opened and time >= start:
                        out.write(f"#{start}\n$dumpvars\n")
                        out.writelines(values.values())
                        out.write("$end\n")
                        opened = True
                    if opened and time > start:
                        out.write(line)
                    continue
                if line[0] in "01xzXZ":
                    code = line[1:].strip()
                elif line[0] in "bB":
                    code = line.split()[-1]
                else:
                    continue
                if code not in codes:
                    continue
                if opened:
                    out.write(line)
                else:
                    values[code] = line
            if not opened:
                sys.exit(f"vcd_window: the dump ends before {start_ns} ns")
            if time < end and time * scale < float(end_ns) - scale:
                sys.exit(f"vcd_window: the dump ends at {time * scale} ns, before {end_ns} ns")
            out.write(f"#{end}\n")
    print(f"vcd_window: {target} holds {'.'.join(scope)} from {start_ns} to {end_ns} ns")


if __name__ == "__main__":
    main()
