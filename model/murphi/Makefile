# Murphi models

.PHONY: all pipeline commit

all:
	./run_models.sh all

pipeline commit:
	./run_models.sh $@
