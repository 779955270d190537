#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/4_cts.odb}
source scripts/defects.sh

check() {
  REPORT=$work/report.rpt openroad -no_init -no_splash -exit scripts/clock_report.tcl </dev/null >"$1" 2>&1
}

# defects, each with the check that must catch it
# far_leaf moves the clock driver of the evt_ready register to the far side of the core, so that register and its
# neighbours are clocked late. no_fabric_clock takes the clk_fabric port off its net, so clk_fabric has no sinks.
cat >"$work/defect.tcl" <<'EOT'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
switch $::env(DEFECT) {
  far_leaf {
    set register ""
    foreach inst [$block getInsts] {
      if {[string match *evt_ready_reg [string map {\\ {}} [$inst getName]]]} {
        set register $inst
      }
    }
    set driver ""
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set core [$block getCoreArea]
    lassign [$driver getLocation] x y
    if {2 * $x < [$core xMin] + [$core xMax]} {
      set far [expr {[$core xMax] - [[$driver getMaster] getWidth]}]
    } else {
      set far [$core xMin]
    }
    $driver setLocation $far $y
    puts [format "moved %s from x %.1f to %.1f um" [$driver getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $far]]
  }
  no_fabric_clock {
    [$block findBTerm clk_fabric] disconnect
    puts "disconnected port clk_fabric"
  }
}
write_db $::env(BAD_ODB)
EOT

notes='^(moved|disconnected)'
database "clock report"

defect far_leaf 'evt/pix registers from the mean clk_core arrival, slow'
# A working database prints no such line, so nothing is asked of it first.
defect no_fabric_clock 'clock report: cannot be computed' ''
missing
verdict
