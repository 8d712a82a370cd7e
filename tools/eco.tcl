# ECO options of the layout tool

# Setup repair moves no placed cell and leaves the clock tree alone.
set eco_setup_options {-skip_cell_moves}

# Hold repair pads only the ends under the margin. Padding the ends that meet it narrowly as well
# added 510 buffers for 2 ps at FF in a first run on the partition.
set eco_hold_options {-hold_missed_only}
