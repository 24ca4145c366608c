# ============================================================================
# sdc.tcl : one mode's constraints written out on the final layout
# ============================================================================

# The modes' files source their clocks and budgets, and the budgets stand
# on the mean clock arrival of this layout, so each is read on the final
# database with its parasitics at every corner and written out whole
source flow/settings.tcl
suppress_message STA 1212
set corners {slow typical fast}
set scratch [file rootname $::env(HANDOFF_SDC)]

# The kit's clock gates time GCLK's fall only when (ENA) + (!ENA * SE).
# With scan_en held at 1, the timer then sees the clock reach every register
# inverted, and shift's budgets (at_mean_arrival) find no reference
# register. The sequential Liberty is read from a copy without the
# condition.
proc read_cell_liberty {corner lib} {
    if {![string match *_SEQ_* $lib]} {
        read_liberty -corner $corner $lib
        return
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    set copy $::scratch.[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty -corner $corner $copy
    file delete $copy
    puts "handoff: [file tail $lib] read without the condition on $count clock gate arcs"
}

define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach lib $cell_libs {
        read_cell_liberty $corner [string map [list _SS_ _${process}_] $lib]
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(LANE_LIBS)]} {
        read_liberty -corner $corner [string map [list CORNER $corner] $::env(LANE_LIBS)]
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Derates on library cells come out once for each corner's copy of the
# library, in an order that changes from run to run. Each run of them is
# sorted and kept once, so that the file's checksum follows the design only.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set derates {}
foreach line $lines {
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
        lappend derates $line
        continue
    }
    lappend kept {*}[lsort -unique $derates] $line
    set derates {}
}
set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel [join [concat $kept [lsort -unique $derates]] "\n"]
close $channel
