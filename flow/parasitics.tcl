# SIGN-OFF'S PARASITICS
# Sign-off extracts the routed layout with the kit's rules and every cut at the technology LEF's
# resistance (20 ohms for Via1 to Via4, where setRC.tcl gives the flow's estimates 2), and scales the
# capacitance to each corner: 1.12 at the slow corner (maximum RC), 1 at the typical one (nominal RC) and
# 0.88 at the fast one (minimum RC).
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set signoff_rc_scale {slow 1.12 typical 1 fast 0.88}

# Resistance of each cut layer that the LEF states, as {layer ohms ...}
proc lef_cut_resistances {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set cuts {}
  set layer ""
  set type ""
  foreach line [split $text \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line - word]} {
      set type $word
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      dict set cuts $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
      set layer ""
    }
  }
  if {![dict size $cuts]} {
    error "session: no cut resistance in $lef"
  }
  return $cuts
}

# Extracts the routed design as sign-off does, writes PREFIX_slow.spef, PREFIX_typical.spef and
# PREFIX_fast.spef, and reads the slow and fast ones into those scenes of both modes.
proc read_signoff_parasitics {prefix} {
  global tech_lef signoff_rules signoff_rc_scale
  set tech [ord::get_db_tech]
  foreach {name ohms} [lef_cut_resistances $tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $signoff_rules
  write_spef $prefix.spef
  set channel [open $prefix.spef]
  set text [read $channel]
  close $channel
  file delete $prefix.spef
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "parasitics: no capacitance unit of 1 PF in the extraction"
  }
  foreach corner {slow typical fast} {
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $signoff_rc_scale($corner) PF"]
    close $channel
  }
  foreach corner {slow fast} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
  }
}
