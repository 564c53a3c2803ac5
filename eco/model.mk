# Range error ECO: release 1.2's model in a patched copy, and its range cases

eco_model_copy = $(BUILD)/rast_top_eco/model_copy
eco_range_scratch = $(BUILD)/rast_top_eco/range_cases
eco_range_files = $(foreach name,range_edges range_positions range_257 range_mixed,\
  $(foreach kind,beats bands errors,top_$(name).$(kind).hex))

# The committed cases go into the copy too, since the model's tests compare them with the generator.
.PHONY: eco-model-copy
eco-model-copy:
	rm -rf $(eco_model_copy)
	mkdir -p $(eco_model_copy)/tests
	cp -r model $(eco_model_copy)/model
	cp -r tests/model tests/cases $(eco_model_copy)/tests/
	rm -rf $(eco_model_copy)/model/__pycache__ $(eco_model_copy)/tests/model/__pycache__
	cd $(eco_model_copy) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/model.patch

.PHONY: eco-model-test
eco-model-test: eco-model-copy
	cd $(eco_model_copy) && python3 -m pytest -q -p no:cacheprovider tests/model

# Fails on a missing, extra or changed file
.PHONY: eco-cases
eco-cases: eco-model-copy
	rm -rf $(eco_range_scratch)
	python3 $(eco_model_copy)/model/make_cases.py --range --out $(eco_range_scratch)
	diff <(ls $(eco_range_scratch)) <(printf '%s\n' $(eco_range_files) | sort)
	status=0; \
	for file in $(eco_range_files); do \
	  cmp $(eco_range_scratch)/$$file tests/cases/$$file || status=1; \
	done; \
	exit $$status
