# core_clk tree: mean and latest output arrival at slow by tree class
# (trunk, each level above the leaf drivers, leaf drivers and leaves of the
# free-running registers, gate clones and their leaves) on 6_final with a
# slow extraction given as TREE_SPEF. Run through ORFS:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#     FLOW_VARIANT=base run RUN_SCRIPT=$PWD/scripts/tree_levels.tcl TREE_SPEF=...
# A class with no timed output is left out of the listing; an instance name
# outside the classes is not counted.
source $::env(SCRIPTS_DIR)/util.tcl
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {![info exists ::env(TREE_SPEF)] || ![file exists $::env(TREE_SPEF)]} {
  puts "ERROR: tree_levels.tcl needs TREE_SPEF, a slow extraction of 6_final"
  exit 1
}
read_spef $::env(TREE_SPEF)
set block [ord::get_db_block]
set classes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class ""
  if {[regexp {^clktrunk_} $name]} { set class trunk
  } elseif {[regexp {^clktree_(\d)_} $name -> l]} { set class level$l
  } elseif {[regexp {^clkleaf_\d+$} $name]} { set class leafdrv
  } elseif {[regexp {^clkleaf_\d+_leaf} $name]} { set class leaf
  } elseif {[regexp {u_cell_clone\d+$} $name]} { set class gate
  } elseif {[regexp {u_cell_clone\d+_leaf} $name]} { set class gateleaf
  }
  if {$class eq ""} continue
  set out ""
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out $it } }
  if {$out eq ""} continue
  set pin [get_pins -quiet "[$inst getName]/[[$out getMTerm] getName]"]
  if {$pin eq ""} continue
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a > 1e10} continue
  dict lappend classes $class $a
}
if {![dict size $classes]} {
  puts "ERROR: tree_levels.tcl found no clock tree cell with a timed output"
  exit 1
}
foreach c [lsort [dict keys $classes]] {
  set l [dict get $classes $c]; set s 0; set mx 0
  foreach a $l { set s [expr {$s+$a}]; if {$a>$mx} {set mx $a} }
  puts [format "CLASS %-9s n %5d mean %.3f max %.3f" $c [llength $l] [expr {$s/[llength $l]}] $mx]
}
