# Late derate on the partitions' timing views, in the top's repair sessions only
#
# The top is repaired against the partition's Liberty view, and the view's
# clock-to-output arcs are shorter than flat timing of both netlists gives.
# In run ninth-make-signoff the view gave u_port3/rec_data[1] 392.5 ps from
# the partition's clock pin at SS, and flat timing 401.0 ps (8.5 ps, 2.2%,
# more), with 2.5 ps more on the top's first buffer after it. The top met
# setup on the view (+1.95 ps in sign-off), and the project's flat timing
# check failed it at -4.3 ps on 12 endpoints, all from that output. A
# further 3% on the partitions' arcs (about 12 ps on such an arc) makes the
# repair rounds see at least that gap. An instance's derate replaces the
# SDC's general one of 5%, so the factor here is 1.05 x 1.03. The figures
# that the repair rounds report (reports/8_eco) are taken with the derate;
# the final stage's report and sign-off do not read this file, so their
# figures stay those of the view.
set sdc_late 1.05
set view_derate 1.08
set channel [open $::mode_sdc]
set sdc_text [read $channel]
close $channel
if {![regexp -line "^set_timing_derate -late -cell_delay $sdc_late\$" $sdc_text]} {
    error "view derate: $::mode_sdc has no general late cell derate of $sdc_late, which this factor assumes"
}
set view_instances [get_cells u_port*]
if {[llength $view_instances] != 4} {
    error "view derate: [llength $view_instances] partition instances found, 4 expected"
}
set_timing_derate -late -cell_delay $view_derate $view_instances
puts "view derate: late cell delays of [llength $view_instances] partitions x $view_derate"
