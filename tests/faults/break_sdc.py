"""Copy of a written SDC with one fault: the file cut in the middle of a command, or one port renamed."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--cut", action="store_true", help="end the file halfway through its middle input delay")
fault.add_argument("--port", nargs=2, metavar=("OLD", "NEW"), help="name NEW wherever the file names port OLD")
args = parser.parse_args()

with open(args.sdc) as source:
    lines = source.readlines()

if args.cut:
    delays = [index for index, line in enumerate(lines) if line.startswith("set_input_delay")]
    if not delays:
        print(f"break_sdc: no set_input_delay in {args.sdc}")
        sys.exit(1)
    middle = delays[len(delays) // 2]
    line = lines[middle]
    broken = lines[:middle] + [line[:line.index("[") + 1]]
    print(f"break_sdc: {args.out} ends inside line {middle + 1} of {args.sdc}")
else:
    old, new = (f"[get_ports {{{name}}}]" for name in args.port)
    broken = [line.replace(old, new) for line in lines]
    changed = sum(line != original for line, original in zip(broken, lines))
    if changed == 0:
        print(f"break_sdc: {args.sdc} never names {old}")
        sys.exit(1)
    print(f"break_sdc: {args.out} names port {args.port[1]} in {changed} lines in place of {args.port[0]}")

with open(args.out, "w") as target:
    target.writelines(broken)
