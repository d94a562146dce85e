# ============================================================================
# lockstep.mk
# Lockstep comparison of revisions E and D
# ============================================================================

.PHONY: lockstep lockstep-self lockstep-fault lockstep-fault-off lockstep-phases

# revision E against revision D on every bench run and random cases
lockstep:
	bash tests/lockstep/lockstep.sh compare

# revision D against itself
lockstep-self:
	bash tests/lockstep/lockstep.sh self

# head slip in revision E's copy unit, which must be caught
lockstep-fault:
	bash tests/lockstep/lockstep.sh fault

# The same with the edit off ends in LOCKSTEP FAIL, because nothing is caught.
lockstep-fault-off:
	LOCKSTEP_FAULT=off bash tests/lockstep/lockstep.sh fault

# registers at seven fabric phases on revision E, plain and in lockstep
lockstep-phases:
	bash tests/lockstep/lockstep.sh phases
