set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set macro_names {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64}

# INPUT
# A placed database, or its DEF where the shell cannot read the database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "FAIL CHECK_DB is not given or cannot be read"
    exit 1
}
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [concat asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a $macro_names] {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL $::env(CHECK_DB) holds no placed block"
    exit 1
}
