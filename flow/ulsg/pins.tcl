# Pin sides, following the data flow across the block

set block [ulsg::block]
lassign [ulsg::band] band_bottom band_top
set band "[format %.3f [ulsg::um $band_bottom]]-[format %.3f [ulsg::um $band_top]]"

# FFT ingress on the west face of the band
set_io_pin_constraint -pin_names [ulsg::ports fft_*] -region left:$band

# Fronthaul on the east face of the band, on M4 between the macro rows
set_io_pin_constraint -pin_names [ulsg::ports cp_* up_*] -region right:$band

# Clocks in the centre channel of the south row, beside the clock mux
# The region keeps 1 um inside the channel, because the placer holds only a
# pin's centre to it.
set centre [expr { $ulsg::banks / 2 }]
lassign [ulsg::channel $centre] channel_low channel_high
set_io_pin_constraint -pin_names [ulsg::ports {*}$ulsg::clock_ports] \
  -region bottom:[ulsg::span [expr { $channel_low + 1 }] [expr { $channel_high - 1 }]]

# Registers over the centre bank, resets, test and scan over the bank west of it.
# Both reach the band on M5 over the south macros.
set macro_width [ulsg::um [[[ord::get_db] findMaster $ulsg::macro_master] getWidth]]
set_io_pin_constraint -pin_names [ulsg::ports s_axil_* irq] \
  -region bottom:[ulsg::span $channel_high [expr { $channel_high + $macro_width }]]
lassign [ulsg::channel [expr { $centre - 1 }]] west_low west_high
set_io_pin_constraint -pin_names [ulsg::ports *_rst_n test_mode scan_en scan_in* scan_out*] \
  -region bottom:[ulsg::span $west_high $channel_low]
