# maps a small patch onto the spare cells' masters alone: the tech set-up, the patch, its constraints,
# the masters, the output
lassign $argv tech_file patch_file sdc_file masters out_file
source $tech_file

foreach lib $tech(libs_synth) { read_liberty $lib }
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $masters} { lappend barred $name }
}
set_dont_use $barred

read_rtl -top eco_patch $patch_file
link_design
read_sdc $sdc_file
synthesize -effort high
report_checks
report_cell_usage
write_netlist -flat -noattr $out_file
