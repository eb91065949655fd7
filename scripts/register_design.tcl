# Flat RTL of a level for the register count

yosys -import

# Read the kit's cells as black boxes, then the RTL
foreach lib $::env(REGISTER_LIBS) {
  read_liberty -lib $lib
}
read_slang --ignore-assertions {*}$::env(REGISTER_RTL) --top $::env(REGISTER_TOP)
hierarchy -top $::env(REGISTER_TOP)

# Flatten, map arrays to registers and find each register's enable. The
# simulator takes no bit-wise or one-hot multiplexer cells, so map them too.
yosys proc
flatten
memory -nomap
memory_map
bwmuxmap
demuxmap
opt_expr
opt_clean
opt_dff -nosdff
opt_clean
tee -o $::env(REGISTER_OUT)/design_stat.txt stat
write_json $::env(REGISTER_OUT)/design.json
