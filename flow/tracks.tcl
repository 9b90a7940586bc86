# Routing tracks

# Put the tracks on the cells' own grid
# The kit's pitches miss the pin grid of the cells (0.48 um across, 0.42 um
# along a 3.78 um row), which slows the router. These follow the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
