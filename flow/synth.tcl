# ============================================================================
# synth.tcl  Yosys synthesis of johnstone_iotlb
# ============================================================================
yosys -import

set top     johnstone_iotlb
set kit     $::env(KIT_DIR)
set reports $::env(REPORTS)
set vts     $::env(SYNTH_VTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Macros and the clock gate stay black boxes. Cell libraries are run-time
# copies of the kit's slow corner, unpacked under the build folder.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty -lib $kit/$macro.lib
}

set logic_libs {}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend logic_libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
}
set tag      [lindex $vts 0]
set flop_lib $kit/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib

# The clock gate wrapper instantiates the RVT ICG by name.
set seq_libs [lsort -unique [list $flop_lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]
foreach lib [concat $logic_libs $seq_libs] {
    read_liberty -lib $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin. The slim x1p and xp cells are left
# out to ease pin access, as the kit does.
set dont_use {}
foreach pattern {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set parameters {}
if {$::env(TRACKER_ENTRIES) ne ""} {
    lappend parameters -G TRACKER_ENTRIES=$::env(TRACKER_ENTRIES)
}
read_slang -j $::env(NUM_THREADS) --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions in the RTL are for simulation and proofs only.
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -run :fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

# Name every flop after the register bit it holds, so that equivalence and
# scan reports read in RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $::env(BUILD)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use

opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/synth.v
set stat_args {}
foreach lib $seq_libs {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}$stat_args \
    -liberty $kit/fakeram_256x64.lib -liberty $kit/fakeram_256x128.lib \
    -liberty $kit/fakeregfile_128x64.lib -liberty $kit/fakeram7_64x28.lib
