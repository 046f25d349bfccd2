# Flop with its reset removed

# Tie the reset pin of the flop named by -v flop to 1
index($0, flop " ") {
  found = 1
}

found && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  found = 0
  changed = 1
}

{
  print
}

END {
  if (!changed) {
    print "remove_reset: flop " flop " not found" > "/dev/stderr"
    exit 1
  }
}
