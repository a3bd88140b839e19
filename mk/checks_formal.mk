# MUTANT EQUIVALENCE PROOFS
# FORMAL_MUTANTS picks some of part95 part99 top13 top95 top105, all by default.
FORMAL_MUTANTS ?=

.PHONY: formal-mutants formal-mutants-test

formal-mutants:
	tb/formal/run.sh $(FORMAL_MUTANTS)

formal-mutants-test:
	tb/formal/run.sh --self-test
