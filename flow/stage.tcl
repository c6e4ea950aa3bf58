source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    foreach file $::lib_files {
        read_liberty $file
    }
}

proc read_constraints {} {
    set ::scan_en_free 1
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

# Opens the database of an earlier stage with its timing views.
proc open_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Instances whose master name matches the pattern.
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The unit that an instance belongs to, from its flattened name; top-level cells give natore_sic.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    return natore_sic
}
