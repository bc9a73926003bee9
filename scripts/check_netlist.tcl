# Netlist of a placed or routed level

set platform $::env(PLATFORM_DIR)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
file delete -force $out.v $out.spef

# Read the kit, the macros and the layout
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Write the netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v
puts "check_netlist: wrote $out.v"

# Extract the wires of a routed layout
if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef

  # Stop where the extraction wrote nothing, as on a layout without wires
  if {![file exists $out.spef] || [file size $out.spef] == 0} {
    puts "check_netlist: FAIL no parasitics from $::env(CHECK_DEF)"
    exit 1
  }
  puts "check_netlist: wrote $out.spef"
}
