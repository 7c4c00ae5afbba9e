"""A copy of a netlist with one scan chain link cut: one scan flip-flop's SI tied low."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = [match for match in re.finditer(r"^\s*SDFH\S+\s+(\\\S+|\S+)\s*\(", text, re.M)]
if len(flops) < 1000:
    sys.exit(f"cut link: only {len(flops)} scan flip-flops in {source}")
flop = flops[1000]
end = text.index(";", flop.end())
statement = text[flop.start():end]
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
if count != 1:
    sys.exit(f"cut link: no SI pin on {flop.group(1)}")
open(target, "w").write(text[:flop.start()] + cut + text[end:])
print(f"cut link: SI of {flop.group(1)} tied low in {target}")
