import json
import sys

stat = json.load(open(sys.argv[1]))
modules = {name.lstrip("\\"): data["num_cells_by_type"] for name, data in stat["modules"].items()}
switched = "pyramid"


def split(counts):
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
    buffers = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_buf_"))
    cells = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_"))
    return cells, buffers, macros


top = {cell: n for cell, n in modules["demosaic"].items() if cell != switched}
aon = split(top)
pyr = split(modules[switched])

rows = [
    ("PD_AON (outside u_pyramid)", aon),
    ("PD_PYR (u_pyramid)", pyr),
    ("total", tuple(a + b for a, b in zip(aon, pyr))),
]
print(f"{'domain':28} {'cells':>8} {'abc buffers':>12} {'without buffers':>16} {'SRAMs':>6}")
for name, (cells, buffers, macros) in rows:
    print(f"{name:28} {cells:8d} {buffers:12d} {cells - buffers:16d} {macros:6d}")
