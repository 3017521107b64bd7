import sys

import pya

# A copy of the bank's GDS with one M4 wire across the pin strip, 0.1 um below the north edge
source, target = globals().get("gds"), globals().get("out")
if not source or not target:
    print("pin_strip_intruder: run with -rd gds=IN -rd out=OUT", file=sys.stderr)
    sys.exit(1)
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = top.dbbox()
layer = layout.layer(40, 0)
top.shapes(layer).insert(pya.DBox(box.left + 10.0, box.top - 0.112, box.left + 12.0, box.top - 0.088))
layout.write(target)
