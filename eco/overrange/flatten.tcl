# The patched synthesis is read and linked as the flow reads a netlist, and written flat with the database's
# instance and net names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $srams/lef/$sram.lef
  read_liberty $srams/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $::env(OVERRANGE_NETLIST)
link_design mrx_core
write_verilog $::env(OVERRANGE_FLAT)
