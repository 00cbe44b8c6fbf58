# REVISION 1: MODEL AND BENCHES

ECO_MODEL = $(ECO_DIR)/model/.patched

$(ECO_MODEL): $(wildcard model/*.py) eco/model.patch
	rm -rf $(ECO_DIR)/model
	@mkdir -p $(ECO_DIR)
	cp -r model $(ECO_DIR)/model
	patch -d $(ECO_DIR) -p0 --no-backup-if-mismatch --quiet < eco/model.patch
	touch $@

eco-model: $(ECO_MODEL)

# The ROM check reads the patched RTL beside the model copy.
eco-model-tests: $(ECO_MODEL) $(ECO_DIR)/rtl/.patched
	$(PYTHON) $(ECO_DIR)/model/test_model.py

.PHONY: eco-model eco-model-tests
