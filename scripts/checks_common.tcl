set check_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $check_dir

# RESULT
# Exit 0 on a pass, 1 on a missed figure and 2 when the check cannot run.
proc cannot_run {message} {
    puts "CHECK $::check FAIL cannot run: $message"
    exit 2
}

proc result {ok figure} {
    puts "CHECK $::check [expr {$ok ? "PASS" : "FAIL"}] $figure"
    exit [expr {$ok ? 0 : 1}]
}

proc need_file {path} {
    if {![file isfile $path]} { cannot_run "no file $path" }
}

proc need_command {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        cannot_run "$name gives no command"
    }
    return $::env($name)
}

proc read_text {path} {
    need_file $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same function,
# so their models are RVT copies under the other names, made in the check folder.
proc cell_models {} {
    if {![info exists ::env(FLOW_HOME)]} { cannot_run "FLOW_HOME is not set" }
    set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    file mkdir $::check_dir/cells
    set models {}
    foreach group {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101
                   SIMPLE_RVT_TT_201020} {
        set source $kit/asap7sc7p5t_$group.v
        set text [read_text $source]
        lappend models $source
        foreach vt {L SL} {
            set copy $::check_dir/cells/${group}_$vt.v
            regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt" renamed
            if {![file exists $copy] || [read_text $copy] ne $renamed} {
                write_text $copy $renamed
            }
            lappend models $copy
        }
    }
    need_file $kit/empty.v
    lappend models $kit/empty.v
    return $models
}

proc sram_models {} {
    set models {tb/fakeram_256x64_sim.v tb/fakeram7_256x32_sim.v}
    foreach model $models { need_file $model }
    return $models
}

# The design file names the RTL: CHECK_DESIGN, or design.json of the frozen design.
proc rtl_files {} {
    package require json
    set file [expr {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne "" ? $::env(CHECK_DESIGN) : "design.json"}]
    need_file $file
    set design [::json::json2dict [read_text $file]]
    set files [dict get $design files]
    foreach file $files { need_file $file }
    return $files
}

# SIMULATION
# CHECK_SIM holds the simulator's command with {files} for the file list, CHECK_SIM_TOP the words
# that name one top with {top}. Options gives more words of tool settings, and plusargs the run's.
proc simulate {name files tops {options {}} {plusargs {}} {seconds 1800}} {
    set list $::check_dir/$name.f
    write_text $list "[join $files \n]\n"
    set command [string map [list \{files\} $list] [need_command CHECK_SIM]]
    foreach top $tops {
        append command " " [string map [list \{top\} $top] [need_command CHECK_SIM_TOP]]
    }
    set log $::check_dir/$name.log
    if {[catch {exec timeout $seconds {*}$command {*}$options {*}$plusargs >& $log} message details]} {
        set code [dict get $details -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            cannot_run "simulation $name ran past $seconds s"
        }
        cannot_run "simulation $name failed ([lindex $code 0] [lindex $code end]), see $log"
    }
    return $log
}

# Lines of a log that start with a tag.
proc tagged {log tag} {
    set found {}
    foreach line [split [read_text $log] \n] {
        if {[string match "$tag *" $line]} { lappend found $line }
    }
    return $found
}
