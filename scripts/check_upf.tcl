# UPF against the top netlist, from the project's root: openroad -exit scripts/check_upf.tcl

# UPF and NETLIST in the environment name another UPF file or top netlist, and CMB_VIEW_VARIANT the
# flow variant of the partition's views (base in CI, where they come from placement; eco otherwise)
set upf_file [expr {[info exists env(UPF)] ? $env(UPF) : "upf/camogli_eq.upf"}]
set results build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/base
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$results/1_2_yosys.v"}]
set cmb_results build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/[expr {[info exists env(CMB_VIEW_VARIANT)] ? $env(CMB_VIEW_VARIANT) : "eco"}]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist}

set failures 0
proc fail {message} {
  puts "UPF CHECK ERROR: $message"
  incr ::failures
}

proc finish {} {
  if {$::failures == 0} {
    puts "UPF CHECK PASS"
    exit 0
  }
  puts "UPF CHECK FAIL: $::failures errors"
  exit 1
}

# Every line the tools print while reading is kept, and any warning or error fails the check
proc scan_messages {text step} {
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL) [A-Z]+-[0-9]+\]} $line]} {
      fail "$step: $line"
    }
  }
}

# Netlist and libraries
foreach file [concat $netlist $upf_file $cmb_results/camogli_cmb.lef $cmb_results/camogli_cmb_slow.lib] {
  if {![file readable $file]} {
    fail "missing $file"
    finish
  }
}
utl::teeStringBegin
if {[catch {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $srams {
    read_lef $sram/lef/$macro.lef
  }
  read_lef $cmb_results/camogli_cmb.lef
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $srams {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_liberty $cmb_results/camogli_cmb_slow.lib
  read_verilog $netlist
  link_design camogli_eq
} message]} {
  fail "reading the design: $message"
}
scan_messages [utl::teeStringEnd] "reading the design"
if {$failures != 0} {
  finish
}
set block [ord::get_db_block]

# OpenROAD's read_upf sources the file with its own subset of IEEE 1801: create_power_domain
# (-elements only), set_isolation (without -elements, -instance and -isolation_supply),
# use_interface_cell and a few more. The supply network, supply set and power state commands
# are not part of it, so they are defined here, and set_isolation wrapped, to read and check
# those parts. Any other command or option is an error.

# Options of the commands read here: name -> 1 takes a value, 0 is a flag. A repeatable option
# collects its values in a list.
proc parse_options {command spec repeatable arguments} {
  set options [dict create]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string index $word 0] ne "-"} {
      lappend positional $word
      continue
    }
    if {![dict exists $spec $word]} {
      error "$command: unknown option $word"
    }
    if {[dict get $spec $word] == 0} {
      dict set options $word 1
      continue
    }
    incr i
    if {$i >= [llength $arguments]} {
      error "$command: $word needs a value"
    }
    if {$word in $repeatable} {
      dict lappend options $word [lindex $arguments $i]
    } elseif {[dict exists $options $word]} {
      error "$command: $word given twice"
    } else {
      dict set options $word [lindex $arguments $i]
    }
  }
  return [list $options $positional]
}

proc one_name {command positional} {
  if {[llength $positional] != 1} {
    error "$command: expects one name, got '$positional'"
  }
  return [lindex $positional 0]
}

# Supply network, supply sets and power states
set supply_ports [dict create]
set supply_nets [dict create]
set supply_sets [dict create]
set domain_supplies [dict create]
set power_states [dict create]
set isolation_extra [dict create]
set upf_version ""

proc upf_version {args} {
  if {[llength $args] != 1 || [lindex $args 0] ni {2.0 2.1 3.0 3.1}} {
    error "upf_version: expects one of 2.0 2.1 3.0 3.1"
  }
  set ::upf_version [lindex $args 0]
}

proc create_supply_port {args} {
  lassign [parse_options create_supply_port {-direction 1 -domain 1} {} $args] options positional
  set name [one_name create_supply_port $positional]
  set direction [expr {[dict exists $options -direction] ? [dict get $options -direction] : "in"}]
  if {$direction ni {in out inout}} {
    error "create_supply_port $name: direction $direction"
  }
  dict set ::supply_ports $name ""
}

proc create_supply_net {args} {
  lassign [parse_options create_supply_net {-domain 1 -resolve 1} {} $args] options positional
  dict set ::supply_nets [one_name create_supply_net $positional] 1
}

proc connect_supply_net {args} {
  lassign [parse_options connect_supply_net {-ports 1} {} $args] options positional
  set net [one_name connect_supply_net $positional]
  if {![dict exists $::supply_nets $net]} {
    error "connect_supply_net: no supply net $net"
  }
  foreach port [dict get $options -ports] {
    if {![dict exists $::supply_ports $port]} {
      error "connect_supply_net: no supply port $port"
    }
    dict set ::supply_ports $port $net
  }
}

proc create_supply_set {args} {
  lassign [parse_options create_supply_set {-function 1 -update 0} {-function} $args] options positional
  set name [one_name create_supply_set $positional]
  set functions [dict create]
  foreach function [dict get $options -function] {
    lassign $function kind net
    if {$kind ni {power ground nwell pwell deepnwell deeppwell} || [llength $function] != 2} {
      error "create_supply_set $name: function '$function'"
    }
    if {![dict exists $::supply_nets $net]} {
      error "create_supply_set $name: no supply net $net"
    }
    dict set functions $kind $net
  }
  if {![dict exists $functions power] || ![dict exists $functions ground]} {
    error "create_supply_set $name: needs a power and a ground function"
  }
  dict set ::supply_sets $name $functions
}

proc associate_supply_set {args} {
  lassign [parse_options associate_supply_set {-handle 1} {} $args] options positional
  set set [one_name associate_supply_set $positional]
  if {![dict exists $::supply_sets $set]} {
    error "associate_supply_set: no supply set $set"
  }
  if {![regexp {^(\w+)\.primary$} [dict get $options -handle] -> domain]} {
    error "associate_supply_set: handle [dict get $options -handle] is not DOMAIN.primary"
  }
  if {[$::block findPowerDomain $domain] eq "NULL"} {
    error "associate_supply_set: no power domain $domain"
  }
  dict set ::domain_supplies $domain $set
}

proc add_power_state {args} {
  # -state takes a name and a definition, so the arguments are read here
  set object ""
  set definitions {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-update"} {
      continue
    }
    if {$word eq "-state" && $i + 2 < [llength $args]} {
      lappend definitions [lindex $args [incr i]] [lindex $args [incr i]]
    } elseif {[string index $word 0] ne "-" && $object eq ""} {
      set object $word
    } else {
      error "add_power_state: unexpected '$word'"
    }
  }
  set is_set [dict exists $::supply_sets $object]
  if {!$is_set && [$::block findPowerDomain $object] eq "NULL"} {
    error "add_power_state: $object is neither a supply set nor a power domain"
  }
  set states [dict create]
  foreach {name definition} $definitions {
    lassign [parse_options "add_power_state $object -state $name" {-supply_expr 1 -logic_expr 1 -simstate 1} {} \
      $definition] state_options state_positional
    if {[llength $state_positional] != 0} {
      error "add_power_state $object: state $name has stray words '$state_positional'"
    }
    if {$is_set} {
      if {![dict exists $state_options -supply_expr]} {
        error "add_power_state $object: state $name has no -supply_expr"
      }
      set expression [dict get $state_options -supply_expr]
      foreach {-> function} [regexp -all -inline {(\w+)\s*==} $expression] {
        if {![dict exists [dict get $::supply_sets $object] $function]} {
          error "add_power_state $object: state $name names function $function"
        }
      }
      if {![regexp {power\s*==\s*`\{(FULL_ON|OFF)} $expression -> power]} {
        error "add_power_state $object: state $name gives no power value"
      }
      dict set states $name $power
    } else {
      if {![dict exists $state_options -logic_expr]} {
        error "add_power_state $object: state $name has no -logic_expr"
      }
      foreach {-> set state} [regexp -all -inline {(\w+)\s*==\s*(\w+)} [dict get $state_options -logic_expr]] {
        if {![dict exists $::power_states $set $state]} {
          error "add_power_state $object: state $name refers to $set == $state, which is not defined"
        }
      }
      dict set states $name logic
    }
    if {[dict exists $state_options -simstate] &&
        [dict get $state_options -simstate] ni {NORMAL CORRUPT CORRUPT_ON_ACTIVITY CORRUPT_STATE_ON_ACTIVITY CORRUPT_STATE_ON_CHANGE CORRUPT_ON_CHANGE NOT_NORMAL}} {
      error "add_power_state $object: state $name simstate [dict get $state_options -simstate]"
    }
  }
  dict set ::power_states $object $states
}

# OpenROAD's set_isolation, with the options it does not take checked here
rename set_isolation openroad_set_isolation
proc set_isolation {args} {
  set rest {}
  set extra [dict create]
  set name ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-elements -instance -isolation_supply}} {
      dict set extra $word [lindex $args [incr i]]
    } elseif {$word in {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location}} {
      lappend rest $word [lindex $args [incr i]]
    } elseif {[string index $word 0] ne "-"} {
      set name $word
      lappend rest $word
    } else {
      lappend rest $word
    }
  }
  openroad_set_isolation {*}$rest
  dict set ::isolation_extra $name $extra
}

# The UPF
utl::teeStringBegin
if {[catch {read_upf -file $upf_file} message]} {
  fail "read_upf: $message"
}
scan_messages [utl::teeStringEnd] "read_upf"
if {$failures != 0} {
  finish
}

# Supplies
foreach port {VDD VDD_CMB VSS} {
  if {![dict exists $supply_ports $port] || [dict get $supply_ports $port] eq ""} {
    fail "supply port $port missing or not connected to a net"
  }
}
foreach {domain set} $domain_supplies {
  puts "domain $domain: primary supply set $set ([dict get $supply_sets $set])"
}

# Domains and their elements
set top_domain ""
set cmb_domain ""
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  if {![dict exists $domain_supplies $name]} {
    fail "domain $name has no primary supply set"
  }
  foreach element [$domain getElements] {
    if {$element eq "."} {
      set top_domain $name
    } elseif {[set instance [$block findInst $element]] eq "NULL"} {
      fail "domain $name: element $element is no instance of the netlist"
    } elseif {[[$instance getMaster] getName] ne "camogli_cmb"} {
      fail "domain $name: element $element is a [[$instance getMaster] getName], not the partition"
    } else {
      set cmb_domain $name
      set partition $instance
    }
  }
  if {[llength [$domain getPowerSwitches]] != 0} {
    fail "domain $name has a power switch, but VDD_CMB is switched on the board"
  }
}
if {$top_domain eq "" || $cmb_domain eq ""} {
  fail "expected a top domain (.) and a domain of the partition u_cmb"
  finish
}
set cmb_set [dict get $domain_supplies $cmb_domain]
if {[dict get $supply_sets $cmb_set power] ne "VDD_CMB" || [dict get $supply_sets [dict get $domain_supplies $top_domain] power] ne "VDD"} {
  fail "the partition's domain must be on VDD_CMB and the top's on VDD"
}
if {![dict exists $power_states $cmb_set] || "OFF" ni [dict values [dict get $power_states $cmb_set]]
    || "FULL_ON" ni [dict values [dict get $power_states $cmb_set]]} {
  fail "supply set $cmb_set needs an on and an off state"
}

# Netlist helpers: the instance of an RTL path, whose hierarchy synthesis flattened into the name
proc find_instance {path} {
  set flat [string map {/ .} $path]
  foreach name [list $path $flat [string map {[ \\[ ] \\]} $flat]] {
    set instance [$::block findInst $name]
    if {$instance ne "NULL"} {
      return $instance
    }
  }
  return "NULL"
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The net that reaches an input pin, back through buffers the flow may have added
proc source_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The isolation register, which synthesis may have stored inverted ($_DFF_PN1_)
set signals {}
foreach isolation [$block getIsolations] {
  lappend signals [$isolation getIsolationSignal]
}
set signals [lsort -unique $signals]
if {[llength $signals] != 1} {
  fail "the strategies should share one isolation signal, got '$signals'"
  finish
}
set signal [lindex $signals 0]
set flat [string map {/ .} $signal]
set register "NULL"
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {($name eq $flat || [string match "$flat\$*" $name] || [string match "$signal\_reg*" $name])
      && [string match sg13g2_*df* [[$instance getMaster] getName]]} {
    set register $instance
  }
}
if {$register eq "NULL"} {
  fail "isolation signal $signal: no register of that name in the netlist"
  finish
}
puts "isolation signal $signal: register [$register getName] ([[$register getMaster] getName])"

# Is the register within a few gates upstream of a pin?
proc reaches {iterm target} {
  set frontier [list [$iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set instance [$driver getInst]
      if {$instance eq $target} {
        return 1
      }
      foreach input [$instance getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Strategies against the partition's outputs and the clamps in the netlist
set covered [dict create]
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set clamp [$isolation getClampValue]
  set extra [dict get $isolation_extra $name]
  if {[$isolation getAppliesTo] ne "outputs" || [$isolation getLocation] ne "parent" ||
      [[$isolation getPowerDomain] getName] ne $cmb_domain} {
    fail "$name: expected outputs of $cmb_domain, isolated in the parent"
  }
  if {[$isolation getIsolationSense] ne "high"} {
    fail "$name: the isolation register enables the clamps while high"
  }
  if {![dict exists $extra -isolation_supply] || [dict get $extra -isolation_supply] ne [dict get $domain_supplies $top_domain]} {
    fail "$name: clamps must be supplied by the top's supply set"
  }
  set cells {}
  foreach master [$isolation getIsolationCells] {
    lappend cells [$master getName]
  }
  set expected_function [expr {$clamp eq "0" ? "and" : "or"}]
  foreach cell $cells {
    if {[[ord::get_db] findMaster $cell] eq "NULL" || ![string match "sg13g2_${expected_function}2_*" $cell]} {
      fail "$name: clamp to $clamp cannot be the cell $cell"
    }
  }
  if {![dict exists $extra -instance]} {
    fail "$name: no clamp instances listed"
    continue
  }
  set elements [dict get $extra -elements]
  set count 0
  foreach pair [dict get $extra -instance] {
    lassign $pair clamp_path port_path
    set port [lindex [split $port_path /] end]
    set bus [regsub {\[\d+\]$} $port ""]
    if {[lsearch -exact $elements "u_cmb/$bus"] < 0 && [lsearch -exact $elements "u_cmb/$port"] < 0} {
      fail "$name: $port_path is not among the strategy's elements"
    }
    set instance [find_instance $clamp_path]
    if {$instance eq "NULL"} {
      fail "$name: clamp $clamp_path not in the netlist"
      continue
    }
    set master [[$instance getMaster] getName]
    if {$master ni $cells} {
      fail "$name: clamp $clamp_path is a $master, not one of $cells"
      continue
    }
    set pin [$partition findITerm $port]
    if {$pin eq "NULL" || ![$pin isOutputSignal]} {
      fail "$name: u_cmb has no output $port"
      continue
    }
    set data_net [$pin getNet]
    set data_pin ""
    foreach input {A B} {
      if {[source_net [$instance findITerm $input]] eq $data_net} {
        set data_pin $input
      }
    }
    if {$data_pin eq ""} {
      fail "$name: clamp $clamp_path is not fed by u_cmb/$port"
      continue
    }
    set enable_pin [expr {$data_pin eq "A" ? "B" : "A"}]
    if {![reaches [$instance findITerm $enable_pin] $register]} {
      fail "$name: clamp $clamp_path is not enabled from [$register getName]"
    }
    if {[dict exists $covered $port]} {
      fail "$name: u_cmb/$port is clamped twice"
    }
    dict set covered $port $name
    incr count
  }
  puts "$name: $count clamps to $clamp ([join $cells ,]), enabled from [$register getName]"
}

# every output of the partition is isolated
foreach iterm [$partition getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $covered [[$iterm getMTerm] getName]]} {
    fail "u_cmb/[[$iterm getMTerm] getName] leaves the partition without a clamp"
  }
}
finish
