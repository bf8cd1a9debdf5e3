# Release 1.2 tile database for the frozen check

set start_def $::env(START_DEF)
set start_db $::env(START_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "start: $start_def into $start_db"

# views and layout of release 1.2
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $start_def

# Write the database in the sign-off's own format, since it cannot read the layout tool's newer one.
file mkdir [file dirname $start_db]
write_db $start_db
puts "start: wrote $start_db"
