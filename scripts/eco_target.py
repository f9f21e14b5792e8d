"""Give a resynthesized netlist the routed design's scan: flop kinds, scan inputs and chain ends"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlists  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RLS]+L?$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_[RLS]+L?$")


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?", net) else "\\" + net + " "


class Routed:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        self.kind = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            self.kind[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                if pin in ("Y", "QN", "Q"):
                    for net in nets:
                        self.driver[net] = (cell, name, pin)

    def source(self, net):
        """The register output or input port that a net carries through buffers alone."""
        for _ in range(64):
            port = self.module.ports.get(net.split("[")[0])
            if port and port[0] == "input":
                return ("port", net)
            if net not in self.driver:
                raise SystemExit(f"eco-target: nothing drives {net}")
            cell, name, pin = self.driver[net]
            if SCAN_FLOP.match(cell):
                return ("register", name, pin)
            if not BUFFER.match(cell):
                raise SystemExit(f"eco-target: {net} comes from {cell} {name}, neither buffer nor scan flop")
            net = self.pins[name]["A"][0]
        raise SystemExit(f"eco-target: no source within 64 buffers of {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="the routed design's netlist")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--ports", nargs="+", required=True, help="scan outputs tied low in the synthesized netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    routed = Routed(read_netlists([args.routed])[args.top])
    synth = read_netlists([args.synth])[args.top]
    synth_pins = {name: pins for _, name, pins in synth.instances}
    text = Path(args.synth).read_text()

    def synth_net(source):
        if source[0] == "port":
            return source[1]
        _, name, pin = source
        if name not in synth_pins or pin not in synth_pins[name]:
            raise SystemExit(f"eco-target: {name}/{pin} is not in the synthesized netlist")
        return synth_pins[name][pin][0]

    # give each kept register its routed kind and scan input
    flops = {name: cell for name, cell in routed.kind.items() if SCAN_FLOP.match(cell)}
    print(f"eco-target: {len(flops)} scan flops in the routed design")
    scan_inputs = {name: synth_net(routed.source(routed.pins[name]["SI"][0])) for name in flops}
    done = set()

    def edit(found):
        name = found.group(3).strip().lstrip("\\")
        if name not in flops:
            return found.group(0)
        done.add(name)
        scan = f",\n    .SE({escaped(args.scan_enable)}),\n    .SI({escaped(scan_inputs[name])})"
        return f"{found.group(1)}{flops[name]} {found.group(3)}({found.group(4).rstrip()}{scan}\n  );"

    statement = re.compile(r"^(  )(\S+) (\\\S+ |[^\s(]+)\s*\((.*?)\n  \);", re.M | re.S)
    text = statement.sub(edit, text)
    missing = sorted(set(flops) - done)
    if missing:
        raise SystemExit(f"eco-target: {len(missing)} registers are not in the synthesized netlist, {missing[0]} first")
    print(f"eco-target: {len(done)} registers take their routed kind and scan input")

    # drive the top's own scan outputs from their chain ends
    for port in args.ports:
        end = synth_net(routed.source(port))
        tie = re.compile(r"TIELOx1_ASAP7_75t_R\s+(\\?\S+)\s*\(\s*\.L\(" + re.escape(port) + r"\)\s*\);")
        found = tie.search(text)
        if not found:
            raise SystemExit(f"eco-target: no tie cell on {port}")
        tag = re.sub(r"[^0-9A-Za-z]+", "_", port).strip("_")
        text = text[:found.start()] + f"BUFx2_ASAP7_75t_R eco_{tag}_end (\n    .A({escaped(end)}),\n    .Y({port})\n  );" + text[found.end():]
        print(f"eco-target: {port} from {end}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
