# Pin shapes of the merged GDS copied onto the drawn metal of their layer, so that the decks see
# metal under every pin. Usage: gds_pins.py IN.gds OUT.gds PIN_DATATYPE DRAWN_DATATYPE
import sys

import klayout.db as db

source, target = sys.argv[1:3]
pin_datatype, drawn_datatype = (int(value) for value in sys.argv[3:5])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

if copied == 0:
    sys.exit(f"gds_pins: no shape on datatype {pin_datatype} in {top.name}")
layout.write(target)
print(f"gds_pins: {copied} pin shapes of {top.name} copied from datatype {pin_datatype} to {drawn_datatype}")
