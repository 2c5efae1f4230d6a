import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
required = sys.argv[3:]

layout = db.Layout()
layout.read(path)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"CHECK FAIL gds: top cells {tops}, expected exactly {top_name}")
    sys.exit(1)

# MACROS
# The kit's memories have no layout of their own, so only a hardened level
# (marked name:filled) must hold shapes.
for entry in required:
    name, _, filled = entry.partition(":")
    cell = layout.cell(name)
    if cell is None:
        print(f"CHECK FAIL gds: no cell {name}")
        sys.exit(1)
    if filled and cell.bbox().empty():
        print(f"CHECK FAIL gds: cell {name} is empty")
        sys.exit(1)
print(f"CHECK ok gds: top cell {top_name}, {layout.cells()} cells, with {' '.join(required).replace(':filled', '')}")
