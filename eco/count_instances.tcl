# Instance count of the ECO database
read_db $env(ECO_DB)
set block [ord::get_db_block]

# Count placed standard cells
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {BLOCK CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  incr cells
}
puts "database: $env(ECO_DB)"
puts "placed standard cells: $cells"

# Walk the fan-in of the mask registers' D pins back to flops, gates and macros
set sequential {^(DFF|SDF|ICG|fakeram)}
set seen [dict create]
set registers 0
set stack {}
foreach inst [$block getInsts] {
  if {![string match {u_engine.u5_allocate*} [$inst getName]]} {
    continue
  }
  incr registers
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    lappend stack [$data getNet]
  }
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [$driver getName]
    if {[dict exists $seen $name] || [regexp $sequential [[$driver getMaster] getName]]} {
      continue
    }
    dict set seen $name 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
puts "allocation mask registers: $registers"
puts "allocation mask cone: [dict size $seen] cells"
