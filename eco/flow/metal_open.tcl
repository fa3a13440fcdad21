# Database of the spliced layout

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
puts "metal: [check_antennas] nets over the antenna limit"
source $::env(FLOW_DIR)/save_stage.tcl
