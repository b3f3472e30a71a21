# Elaboration
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)

# read the design with the primitive stubs
# Without --keep-hierarchy, read_slang flattens during elaboration and the
# keep_hierarchy attribute of the triplicated registers is lost.
read_slang --keep-hierarchy --top $top $out/cell_stubs.sv {*}$sources
hierarchy -top $top

# list the modules and the instances kept through synthesis
tee -q -o $out/modules.txt ls
tee -q -o $out/kept_instances.txt select -list A:keep_hierarchy

write_rtlil $out/elaborated.il
