# Bad case of the release comparisons: a GDS with one Metal2 shape of a cell (prd_rx unless named) moved by 5 nm
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "prd_rx"
layout = db.Layout()
layout.read(source)
top = layout.cell(name)
metal2 = layout.find_layer(10, 0)
shapes = top.shapes(metal2)
first = next(iter(shapes.each()))
first.transform(db.Trans(5, 0))
layout.write(target)
print(f"shifted one of {shapes.size()} Metal2 shapes of {name} by 5 nm into {target}")
