# Bad case of the release comparison: the partition's GDS with one Metal2 shape of its top cell moved by 5 nm
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.cell("prd_rx")
metal2 = layout.find_layer(10, 0)
shapes = top.shapes(metal2)
first = next(iter(shapes.each()))
first.transform(db.Trans(5, 0))
layout.write(target)
print(f"shifted one of {shapes.size()} Metal2 shapes of prd_rx by 5 nm into {target}")
