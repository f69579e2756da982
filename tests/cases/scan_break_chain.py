#!/usr/bin/env python3
# Copy of a netlist with the SCD pin of the middle flop of one chain tied low
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
import scan_chains

source, chain, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = Path(source).read_text()
netlist = scan_chains.Netlist(text)
drivers, loads = scan_chains.connect(netlist)
scan_chains.outputs = {name: pins[pin][0] for _, name, pins in netlist.instances
                       for pin in ("X", "Y", "Q") if pins.get(pin)}
flops = scan_chains.trace(netlist, drivers, loads, chain)[0]
victim = flops[len(flops) // 2]

start = re.search(re.escape(victim) + r"\s", text).start()
scd = re.compile(r"\.SCD\((?:\\\S+\s|[^()])*\)")
match = scd.search(text, start)
text = text[:match.start()] + ".SCD(1'b0)" + text[match.end():]
Path(target).write_text(text)
print(f"chain {chain}: SCD of {victim}, flop {len(flops) // 2} of {len(flops)}, tied low")
