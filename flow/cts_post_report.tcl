# Chehalis-GZC clock tree completion with a tree report

source [file join [file dirname [info script]] cts_post.tcl]
source [file join [file dirname [info script]] clock_tree_report.tcl]
report_clock_tree
