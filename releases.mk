# RELEASES

# Release 1.1 is revision 0 as signed off. Release 1.2 is revision 1's edited layout,
# which went out without sign-off. Each final DEF's sha256 is from a rebuild of the
# release's commit (runs RB1 to RB3).
RELEASES = 1.1 1.2
RELEASE_DIR = $(BUILD)/releases
RELEASE_THREADS = 8

RELEASE_COMMIT_1.1 = 1f710655bb6dbda2aeefa10d6f0fb856baea8631
RELEASE_GOAL_1.1 = build/final/sfb.def
RELEASE_SHA256_1.1 = b8e549c39a4b3f807e50944b42edfa9ed3f17feefa56e3b293e3e8715841c52b

RELEASE_COMMIT_1.2 = a908df1322df1093ca68910262c9c7438ff8fa77
RELEASE_GOAL_1.2 = build/eco1/final/sfb.def
RELEASE_SHA256_1.2 = 3770e826bf9f9fd614428e82ee3f8da8c57f621c9514ceb85b710e4d5d2327dd

# The settings that this tree's makefiles export would reach the release's make, where
# a setting made with ?= would take them over its own. They are taken out of its
# environment, and only what came from outside make is passed on.
RELEASE_ENV = env $(strip $(foreach v,$(filter-out MAKE% MFLAGS SHELL .%,$(.VARIABLES)),\
  $(if $(filter file override,$(origin $(v))),-u $(v))))

# REBUILD AND COMPARE

# Each release is exported from the history into an emptied folder and built there from
# scratch, in a build folder of its own inside the export.
$(RELEASES:%=release-%): release-%:
	rm -rf $(RELEASE_DIR)/$*/src
	@mkdir -p $(RELEASE_DIR)/$*/src
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASE_DIR)/$*/src
	@echo "$(MAKE) -C $(RELEASE_DIR)/$*/src BUILD=build THREADS=$(RELEASE_THREADS) $(RELEASE_GOAL_$*)"
	@$(RELEASE_ENV) $(MAKE) -C $(RELEASE_DIR)/$*/src BUILD=build THREADS=$(RELEASE_THREADS) $(RELEASE_GOAL_$*) \
	  || { echo "FAIL release $*: the build of $(RELEASE_GOAL_$*) stopped"; exit 1; }
	@def=$(RELEASE_DIR)/$*/src/$(RELEASE_GOAL_$*); recorded=$(RELEASE_SHA256_$*); \
	  sum=$$(sha256sum $$def 2>/dev/null | cut -c1-64); \
	  if [ $${#recorded} -ne 64 ]; then echo "FAIL release $*: recorded sha256 '$$recorded' is not 64 digits"; exit 1; fi; \
	  if [ "$$sum" = "$$recorded" ]; then echo "PASS release $*: $$def sha256 $$sum"; \
	  else echo "FAIL release $*: $$def sha256 $${sum:-missing}, recorded $$recorded"; exit 1; fi

.PHONY: $(RELEASES:%=release-%)
