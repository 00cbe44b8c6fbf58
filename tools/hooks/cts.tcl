# The tree builder spends skew on data paths unless a limit bounds it.
set ::clock_tree_options [list -max_skew $::env(CTS_MAX_SKEW)]
