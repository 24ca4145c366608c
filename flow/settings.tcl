# ============================================================================
# settings.tcl : level settings and ASAP7 views for the flow
# ============================================================================

# Settings of the level, NAME = value lines of flow/LEVEL.mk
set config_file $::env(FLOW_CONFIG)
set config_text [open $config_file]
foreach line [split [read $config_text] "\n"] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        set ::cfg($name) $value
    }
}
close $config_text

# Kit views at SS, first Vt first
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set vt_tags {LVT L RVT R SLVT SL}
set cell_libs {}
set cell_lefs {}
foreach vt $::cfg(VT_LIST) {
    set tag [dict get $vt_tags $vt]
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set first_tag [dict get $vt_tags [lindex $::cfg(VT_LIST) 0]]
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef

# Macros: the kit's views, or VIEWS_<macro> = LEF Liberty for a hardened block
set macro_libs {}
set macro_lefs {}
foreach macro $::cfg(MACROS) {
    if {[info exists ::cfg(VIEWS_$macro)]} {
        lassign $::cfg(VIEWS_$macro) lef lib
    } else {
        set lef $platform_dir/lef/$macro.lef
        set lib $lib_dir/$macro.lib
    }
    lappend macro_lefs $lef
    lappend macro_libs $lib
}
