# ----------------------------------------------------------------------------
# ir_judge.tcl    static IR drop of the grid before routing
# ----------------------------------------------------------------------------

# A judgement of the grid on a placed or clock tree database, with the
# specification's macro loads and a stated activity in place of the
# workload's. Sign-off's IR check on the routed database stands over it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(PROJECT_DIR)/$::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance (PSM-0021). The values
# are the extraction rules' ohms a square.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Activity and macro loads
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity

set macro_mw [dict create \
  fakeram7_256x256 3.0 \
  fakeram7_64x256  1.6 \
  fakeram_256x64   1.2 \
  fakeram7_128x64  0.7]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.63}]
report_power

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_judge_$net.csv
}
