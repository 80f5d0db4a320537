# Equivalence job of the top's ECO, for inclusion from eco/eco1.mk. It stays out of tools.mk, whose
# content the layout stages stamp.

# golden.v and candidate.v of the top, with the partition's timing view as one more library and
# the guards against clock pulses off, since the top has three clocks:
# $(call EQ_ECO_JOB,TOP,CLOCKS,MACROS,LIBS)
EQ_ECO_JOB = { $(call EQ_REVISION_JOB,$1,$2,$3) | sed "s|^liberty_files: \[|liberty_files: [$(foreach lib,$4,'$(abspath $(lib))', )|"; \
	echo 'control_rule: off'; }
