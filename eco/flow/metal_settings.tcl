# Metal-only ECO settings

# Routing
# The change may draw Metal1 to Metal4 and Via1 to Via3. Every layer above stays as at release 1.1, as do
# the wires of every net that the change leaves alone.
set metal_signal_layers Metal1-Metal4
set metal_held_layers {Via4 Metal5 TopVia1 TopMetal1}
