# Equivalence job of the top's ECOs, for inclusion from eco/eco.mk. It stays out of tools.mk, whose
# content the layout stages stamp.

# golden.v and candidate.v of the top, with the partition's timing view as one more library and
# the guards against clock pulses off, since the top has three clocks:
# $(call EQ_ECO_JOB,TOP,CLOCKS,MACROS,LIBS)
# The search depends on the thread count: at 8 threads the job on release 1.3's top ended
# undecided (exit 2, a difference under a guessed register pairing and no trace), and at 4 it
# found the difference at s_axi_rdata[0] (exit 1) in each of three runs. The job is pinned at 4.
EQ_ECO_THREADS = 4
EQ_ECO_JOB = { $(call EQ_REVISION_JOB,$1,$2,$3) | sed -e "s|^liberty_files: \[|liberty_files: [$(foreach lib,$4,'$(abspath $(lib))', )|" \
	-e "s|^threads: .*|threads: $(EQ_ECO_THREADS)|"; echo 'control_rule: off'; }
