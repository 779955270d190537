# timing repair of the ECO's routed database: release 1.1's ECO stage, flow/eco.tcl, as it stands
# Where that stage fills again after hold buffers, it offers LVT fill only. Release 1.1's database carries SLVT swaps,
# beside which the placer finds no LVT fill (DPL-0050 for SLVTN, run 47), so here each LVT fill cell that the stage
# names is offered in its SLVT and RVT flavours too. flow/eco.tcl itself stays release 1.1's.
rename filler_placement filler_placement_lvt
proc filler_placement {masters args} {
  set flavours {}
  foreach master $masters {
    lappend flavours $master
    if {[string match *_ASAP7_75t_L $master]} {
      lappend flavours [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master] \
        [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    }
  }
  filler_placement_lvt $flavours {*}$args
}

source flow/eco.tcl
