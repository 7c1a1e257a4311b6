# STATE MACHINES
# Every register keeps the RTL's encoding and name, so the rtl and equiv checks pair it directly. Without this the
# fsm pass recodes the association state one-hot and keeps a binary copy under generated names.
setattr -set fsm_encoding "\"none\"" w:*

# MEMORIES MAPPED EARLY
# The flop delay lines and feed queues of the transform, and the fitter's count tables, become flops and logic
# here, before synthesis proper. Otherwise memory_share and opt_mem_widen widen the delay lines, and memory_dff folds
# the feeds' read pointers and the fitter's count registers into read ports, each under a name the RTL lacks.
set early_memories {chest_fft_delay* chest_fft_feed* chest_fit_scale* chest_fit_count_reciprocal*}
yosys proc -noopt {*}$early_memories
memory_collect {*}$early_memories
memory_map {*}$early_memories
