# ==============================================================================
# functional_eco_top_master.tcl    The finished top ECO on the ECO partition's LEF
# ==============================================================================

source flow/common.tcl

# The patch session starts from the frozen top's database, which holds the
# partition master read from the frozen abstract. The ECO partition's
# abstract has the same pins and other obstructions, and sign-off compares
# the master with the LEF that the top names (trg_feco_12 failed on seven
# layers' obstructions). The finished layout is read back from its DEF,
# with MACRO_LEFS naming the SRAM's and the ECO partition's LEF.
read_physical
read_def $out_dir/6_final.def

set block [ord::get_db_block]
set master [[ord::get_db] findMaster pastor_corr]
if {$master eq "NULL"} {
  error "no pastor_corr master after reading the LEFs"
}
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pastor_corr"} {
    incr instances
  }
}
if {$instances != 4} {
  error "$instances instances of pastor_corr in the DEF, where the top has four"
}
puts "functional ECO master: [llength [$block getInsts]] instances and [llength [$block getNets]] nets read back,\
  four of pastor_corr on the ECO partition's LEF"
write_db $out_dir/6_final.odb
