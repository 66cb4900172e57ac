# Per-endpoint setup and hold slack of a routed database as the flow sees it:
# the kit's Liberty at three corners, the flow's own extraction, the SDC read
# after the parasitics. scripts/slack_correlation.py sets it against the
# slack of a sign-off run. A report, not a check: it passes or fails nothing.
#   CORRELATION_DB    the database (build/vpr/final.odb)
#   CORRELATION_SPEF  its SPEF, with CORNER for the corner (build/vpr/eco_CORNER.spef)
#   CORRELATION_SDC   the functional constraints
#   CORRELATION_OUT   the folder for slack_CORNER.tsv
#   CORRELATION_LIBERTY  optional: folders, the first first, whose Liberty
#                     files of the same names stand in for the kit's, to tell
#                     a difference of the models from one of the parasitics
#                     or constraints
source flow/common.tcl
define_corners slow typical fast
foreach {corner cell_corner macro_corner} {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_$macro_corner.lib
  }
  foreach file $files {
    if {[info exists ::env(CORRELATION_LIBERTY)]} {
      foreach folder $::env(CORRELATION_LIBERTY) {
        if {[file exists $folder/[file tail $file]]} {
          set file $folder/[file tail $file]
          break
        }
      }
    }
    puts "$corner: $file"
    read_liberty -corner $corner $file
  }
}
read_db $::env(CORRELATION_DB)
foreach corner {slow typical fast} {
  set spef [string map [list CORNER $corner] $::env(CORRELATION_SPEF)]
  utl::teeStringBegin
  read_spef -corner $corner $spef
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} [utl::teeStringEnd] warning]} {
    error "$spef: $warning"
  }
}
set ::clock_tree_built 1
read_constraints $::env(CORRELATION_SDC)
file mkdir $::env(CORRELATION_OUT)
foreach corner {slow typical fast} {
  set channel [open $::env(CORRELATION_OUT)/slack_$corner.tsv w]
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
      puts $channel "$side\t[get_full_name [$path_end pin]]\t[format %.6f [expr {[$path_end slack] * 1e9}]]"
    }
  }
  close $channel
}
