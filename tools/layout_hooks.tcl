# Options of the router's tree builder that OpenROAD lacks: without a skew bound it spends skew on timing.
set tree_tool_args {-max_skew 50}
