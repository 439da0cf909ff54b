# a grade's settings may bound the wire between two cells of the tree
set tree_options {}
if {[info exists clock_max_distance]} {
  lappend tree_options -distance_between_buffers $clock_max_distance
}

# the builder trades skew for slack unless -max_skew bounds it
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew {*}$tree_options
