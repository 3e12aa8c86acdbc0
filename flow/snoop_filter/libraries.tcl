set_thread_count $::env(THREADS)

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# TIMING VIEWS AT THE SLOW CORNER
set cell_date {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $cell_date { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(BANK_LIB)
