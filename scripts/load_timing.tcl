# Timing session of a routed level

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

proc stop {text} {
    puts "$::check: FAIL, $text"
    exit 1
}

# Fail on a missing input rather than time a partial design
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
foreach {module netlist spef sdc} $blocks {
    lappend inputs $netlist $spef $sdc
}
foreach input $inputs {
    if {![file exists $input]} {
        stop "$input is missing"
    }
}

# Read one library of each group and flavour at the corner, and the register file
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Link the level with its blocks' own netlists
foreach {module netlist spef sdc} $blocks {
    read_verilog $netlist
}
read_verilog $::env(NETLIST)
link_design -hier $level
puts "$check: $level linked at $corner from $::env(NETLIST)"

# Read the wires of the level and of each block instance
read_spef $::env(SPEF)
set instances {}
foreach {module netlist spef sdc} $blocks {
    set copies [get_cells -filter "ref_name == $module" *]
    if {[llength $copies] == 0} {
        stop "no instance of $module in $level"
    }
    foreach inst $copies {
        read_spef -path [get_full_name $inst] $spef
        lappend instances [list [get_full_name $inst] $sdc]
    }
    puts "$check: $spef read into [llength $copies] instances of $module"
}

# Read the level's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Apply each block's own exceptions inside its instance. The block's clocks
# take the names of the level's clocks that reach its clock pins, and lines
# about the block's ports are left to the level's constraints.
proc clock_at_pin {pin} {
    set names {}
    foreach clock [get_property [get_pins $pin] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

proc scope_patterns {text instance} {
    set result ""
    while {[regexp -indices {\[(get_pins|get_cells) (\{[^\}]*\}|[^\]\s]+)\]} $text whole command patterns]} {
        set head [string range $text 0 [expr {[lindex $whole 0] - 1}]]
        set words [string trim [string range $text {*}$patterns] "{}"]
        set scoped [lmap word $words {string cat $instance / $word}]
        set query [string range $text {*}$command]
        if {[llength [$query -quiet $scoped]] == 0} {
            stop "$query $scoped matches nothing"
        }
        append result $head "\[$query {$scoped}\]"
        set text [string range $text [expr {[lindex $whole 1] + 1}] end]
    }
    return $result$text
}

set exceptions 0
foreach item $instances {
    lassign $item instance sdc
    set renames {}
    foreach port {core_clk rx_clk} {
        set clocks [clock_at_pin $instance/$port]
        if {[llength $clocks] != 1} {
            stop "$instance/$port carries clocks {$clocks}"
        }
        lappend renames "get_clocks $port\]" "get_clocks [lindex $clocks 0]\]"
    }
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(set \w+ \[get_(pins|cells) |set_max_delay |set_min_delay |set_false_path |set_multicycle_path )} $line]
            || [string match *get_ports* $line]} {
            continue
        }
        eval [scope_patterns [string map $renames $line] $instance]
        if {![string match "set *" [string trim $line]]} {
            incr exceptions
        }
    }
    close $handle
}
if {[llength $instances] > 0} {
    puts "$check: $exceptions exceptions of the blocks applied in [llength $instances] instances"
}
