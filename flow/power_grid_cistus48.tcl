source [file join [file dirname [info script]] power_grid.tcl]

# TURNED MACROS
# The roots and the engines' memory rows lie turned, so their M4 rails run
# north to south beside the M5 straps and cross the M6 straps instead.
define_pdn_grid -name turned_macros -voltage_domains CORE -macro \
    -cells {fakeram7_2048x39 fakeram_256x64 fakeregfile_64x64} -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid turned_macros -layers {M4 M6}
