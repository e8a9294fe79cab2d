# Routing tracks

# Put every lower layer on the cell grid
# The platform's tracks miss the cells' pin grid; 0.48 um across and 0.42 um
# up matches the site and row pitch, and routes faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks at its width plus spacing
# The technology's pitch of 2.28 um is less than its 1.64 um width and 1.64 um
# spacing, so neighbouring tracks cannot both carry a wire. On 2.28 um the
# global router counted half as many tracks again as the detailed router could
# fill over the partitions, and the top's route did not close there.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
