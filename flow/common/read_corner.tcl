# Cell and SRAM timing views of one corner: CORNER (ss, tt or ff) and SRAM_VIEWS come from the environment

set corner $::env(CORNER)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The views that the platform lists and sign-off reads. RVT at FF has a later SIMPLE view beside them,
# whose delays would replace those of the listed one if both were read.
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $view_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_liberty $::env(SRAM_VIEWS)/fakeram_256x64_${corner}.lib
read_liberty $::env(SRAM_VIEWS)/fakeregfile_128x64_${corner}.lib
