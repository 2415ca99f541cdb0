# check_antennas on the SRAM block, read from DEF with one variant of the SRAM LEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
check_antennas -report_file $::env(REPORT) -verbose
