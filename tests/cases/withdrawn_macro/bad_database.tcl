# Database with one withdrawn memory

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set output $::env(BAD_DATABASE)

# Read the technology and the withdrawn memory's abstract
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Place one instance in an empty block
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip store_bad]
set master [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set inst [odb::dbInst_create $block $master u_store]
$inst setPlacementStatus PLACED

write_db $output
puts "wrote $output"
