# =============================================================================
# macro_paths_addr_chain.tcl : delay chain ahead of one macro address pin
# =============================================================================

source flow/common.tcl

set database [env_or FLOW_DB $flow_dir/6_final.odb]
set out_dir  [env_or MACRO_PATHS_DIR build/macro_paths]/tests
set macro    u_mem_array.u_src0_m0.u_ram
set pin_name {addr_in[0]}
set length   30
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------

# Thirty HB4 delay cells, the slowest of the kit, take the address of the
# first source macro well past the clk_core period at SS. The cells sit on
# the pin itself, since only the timing is judged.
set inst ""
foreach candidate [$block getInsts] {
  if {[string map {\\ ""} [$candidate getName]] eq $macro} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "no macro $macro in $database"
}
set iterm [$inst findITerm $pin_name]
set net   [$iterm getNet]
lassign [$iterm getAvgXY] found x y
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

$iterm disconnect
for {set index 0} {$index < $length} {incr index} {
  set cell [odb::dbInst_create $block $master delay_chain_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block delay_chain_net_$index]
  [$cell findITerm Y] connect $net
}
$iterm connect $net
puts "$length delay cells ahead of $macro/$pin_name"

file mkdir $out_dir
write_db $out_dir/macro_paths_addr_chain.odb
