# Options of the router's tree builder that OpenROAD lacks: without a skew bound it spends skew on timing.
set tree_tool_args {-max_skew 50}

# A level may set the span of the sinks under one leaf of the tree.
if {[info exists tree_cluster_diameter]} {
  lappend tree_tool_args -sink_clustering_max_diameter $tree_cluster_diameter
}
