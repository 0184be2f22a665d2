# Synthesis of pic on the slow corner, hierarchy kept through mapping
source flow/config.tcl
yosys -import

read_liberty -lib $cell_lib(slow)
read_liberty -lib {*}$sram_libs(slow)
read_slang --keep-hierarchy -j $threads --top $design {*}[concat {*}[lmap dir $rtl_include {list -I $dir}]] {*}$rtl_files
hierarchy -check -top $design

# Assertions are for simulation and proofs only.
chformal -remove

synth -top $design -noabc

# Flops keep the names of the registers they hold, for equivalence and reports.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# ABC maps for delay against the clock period.
set abc_script $build_dir/abc.script
set file [open $abc_script w]
puts $file [join [list strash ifraig "dch -f" "map -D $synth_period_ps" topo "upsize -D $synth_period_ps" "dnsize -D $synth_period_ps" "stime -p"] \n]
close $file
abc -script $abc_script -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt_clean

# ties and port buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}$synth_buffer

# Gates get public names before flattening, so that every cell keeps the
# instance path of its unit.
yosys rename -enumerate -pattern g% t:sg13g2_*
tee -o $build_dir/reports/1_synth_modules.txt stat -liberty $cell_lib(slow)
flatten
opt_clean -purge
check -assert
tee -o $build_dir/reports/1_synth_stat.txt stat -liberty $cell_lib(slow)

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
