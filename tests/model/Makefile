# Reference model checks

.PHONY: all check break clean

all: check

check:
	bash run_checks.sh check

break:
	bash run_checks.sh break

clean:
	rm -rf ../../build/model/model_check.* ../../build/model/rls_drift.* ../../build/model/break_*
