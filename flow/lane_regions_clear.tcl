# Chehalis-GZC lane regions removed

# Drop the lane regions once global placement is done
# Both placers fence a grouped region, so keeping it would push repair
# buffers on a lane's own nets out of the lane and keep other cells out of
# the rows left free in it.
set block [ord::get_db_block]
foreach lane {0 1 2 3} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Removed lane $lane region"
}
