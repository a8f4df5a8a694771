# Kit settings: views found in the installed kit, and its names from flow/kit_NAME.tcl
# From a shell: tclsh flow/kit.tcl KIT COMMAND... prints each command's result on a line.

set kit_folder [file dirname [file normalize [info script]]]
proc load_kit {name} {
    global kit
    array unset kit
    uplevel #0 [list source [file join $::kit_folder kit_$name.tcl]]
    set kit(name) $name
}

# One variable of the platform's config.mk, as ORFS's make sees it. Make expands the
# platform's own references and conditionals, and a clean environment keeps a value
# set in the shell from overriding the platform's.
proc platform_setting {name} {
    global kit
    if {![info exists kit(setting,$name)]} {
        set script "\$(info \$($name))\nnothing: ;\n"
        set value [exec -ignorestderr env -i PATH=$::env(PATH) make -s --no-print-directory \
            -f $kit(platform)/config.mk -f - nothing \
            PLATFORM_DIR=$kit(platform) PLATFORM=[file tail $kit(platform)] << $script]
        set kit(setting,$name) [string trim $value]
    }
    if {$kit(setting,$name) eq ""} {
        error "$name is not set in $kit(platform)/config.mk"
    }
    return $kit(setting,$name)
}

# The platform's standard cell Liberty at a corner (slow, typ or fast). The typical
# set is LIB_FILES, which every platform has.
proc platform_liberty {corner} {
    set name [dict get {slow SLOW_LIB_FILES typ LIB_FILES fast FAST_LIB_FILES} $corner]
    set file [lindex [platform_setting $name] 0]
    if {![file isfile $file]} {
        error "$name names $file, which is missing"
    }
    return $file
}

# The PDK's own standard cell Liberty at a corner: the view that kit(view,CORNER) names,
# or else the PDK's copy of the platform's view.
proc kit_liberty {corner} {
    global kit
    if {[info exists kit(view,$corner)]} {
        set found [glob -nocomplain $kit(cells)/lib/*_$kit(view,$corner).lib]
    } else {
        set found [glob -nocomplain $kit(cells)/lib/[file tail [platform_liberty $corner]]]
    }
    if {[llength $found] != 1} {
        error "[llength $found] Liberty views for the $corner corner in $kit(cells)/lib"
    }
    return [lindex $found 0]
}

# a simple attribute from a Liberty file's header
proc liberty_attribute {file name} {
    set handle [open $file]
    set header [read $handle 20000]
    close $handle
    if {![regexp -line "^\\s*$name\\s*:\\s*\"?(\[^\";\\s\]+)" $header -> value]} {
        error "$file has no $name"
    }
    return $value
}

# A macro's Liberty at the nominal voltage of a standard cell view. The kit's SRAM views
# differ from the cells' in temperature at the fast corner, so the voltage decides.
proc macro_liberty {master cell_liberty} {
    global kit
    set voltage [liberty_attribute $cell_liberty nom_voltage]
    set found {}
    foreach file [lsort [glob -nocomplain $kit(macros)/lib/${master}_*.lib]] {
        if {[liberty_attribute $file nom_voltage] == $voltage} {
            lappend found $file
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] Liberty views of $master at $voltage V in $kit(macros)/lib"
    }
    return [lindex $found 0]
}

# the macros that the kit offers, one LEF each
proc kit_macros {} {
    global kit
    if {![info exists kit(macro_names)]} {
        set kit(macro_names) [lmap file [lsort [glob -nocomplain $kit(macros)/lef/*.lef]] {
            file rootname [file tail $file]
        }]
        if {![llength $kit(macro_names)]} {
            error "no macro LEF in $kit(macros)/lef"
        }
    }
    return $kit(macro_names)
}

# the kit's macros that some files name, in the order they first appear
proc macros_named_in {args} {
    set pattern "\\m([join [kit_macros] |])\\M"
    set found {}
    foreach file $args {
        set handle [open $file]
        foreach {word -} [regexp -all -inline $pattern [read $handle]] {
            if {$word ni $found} {
                lappend found $word
            }
        }
        close $handle
    }
    return $found
}

# core_clk's period in design.json, which the mapping's delay target follows
proc core_period_ns {} {
    package require json
    set handle [open design.json]
    set design [json::json2dict [read $handle]]
    close $handle
    foreach clock [dict get $design clocks] {
        if {[dict get $clock port] eq "core_clk"} {
            return [dict get $clock period_ns]
        }
    }
    error "design.json gives no period for core_clk"
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    load_kit [lindex $::argv 0]
    foreach command [lrange $::argv 1 end] {
        puts [uplevel #0 $command]
    }
}
