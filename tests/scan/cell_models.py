"""Simulation models of the low and super-low threshold cells, as wrappers of the kit's regular ones."""
import re
import sys
from pathlib import Path

model_folder = Path(sys.argv[1])
output = Path(sys.argv[2])
flavours = ["L", "SL"]

module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
direction_pattern = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

lines = ["// written by tests/scan/cell_models.py from the kit's models in " + str(model_folder)]
count = 0
for path in sorted(model_folder.glob("*.v")):
    if path.name == "dff.v":
        continue
    for match in module_pattern.finditer(path.read_text()):
        name, ports, body = match.groups()
        ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
        directions = {}
        for direction, names in direction_pattern.findall(body):
            for port in names.split(","):
                directions[port.strip()] = direction
        for flavour in flavours:
            lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions[port]} {port};")
            if ports:
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {name}_ASAP7_75t_R regular ({connections});")
            lines.append("endmodule")
            count += 1

output.write_text("\n".join(lines) + "\n")
print(f"cell models: {count} wrappers written to {output}")
