# RELEASES
# Commit, final layout stage and SHA-256 of that stage's routed DEF, as each release record gives
# them. The record of release 1.0 names only the first eight digits of its DEF's hash (cc9231a6),
# so its hash stays unset and its rebuild cannot pass the comparison.
RELEASES = 1.0 1.1 1.2 2.0

RELEASE_COMMIT_1.0 = e7034bd85babdff8a4c09ab80afe0011705d2f06
RELEASE_FINAL_1.0 = 15_eco
RELEASE_DEF_1.0 =
RELEASE_TARGETS_1.0 = flow-eco flow-gds handoff

RELEASE_COMMIT_1.1 = c44fa28495e6fabd3998aabdda93bdab272dc6c2
RELEASE_FINAL_1.1 = 15_eco
RELEASE_DEF_1.1 = b8ccf6d763313aa7ccea960713b31388d93883035ed75ee11fda26575247537e
RELEASE_TARGETS_1.1 = flow-eco flow-gds handoff

# Release 1.2 rebuilds release 1.1's routed database before its ECO, so that DEF is compared too.
RELEASE_COMMIT_1.2 = 3c9363df2811b1859966c30405fb6c60835b4a90
RELEASE_FINAL_1.2 = 16_spare_eco
RELEASE_DEF_1.2 = a4e953689bbb92b4e184c5c25ea2972c8d5ee995acdc77feec72ad4c54811aea
RELEASE_BASE_1.2 = 15_eco:b8ccf6d763313aa7ccea960713b31388d93883035ed75ee11fda26575247537e
RELEASE_TARGETS_1.2 = flow-eco eco-synth flow-gds handoff

RELEASE_COMMIT_2.0 = 8daf62d4ba4905432758f77fda244b865cfc130d
RELEASE_FINAL_2.0 = 15_eco
RELEASE_DEF_2.0 = 0ada247f5e0cd65fb807692c757e056cc490451ceeeef57ff3aed073d06139b6
RELEASE_TARGETS_2.0 = flow-eco flow-gds handoff

# REBUILD
# make release-build RELEASE=1.2 [THREADS=4] [RELEASE_JOBS=1]
# git archive exports the release's commit, so nothing of this tree reaches the old build. The
# old make runs in an emptied environment with only the variables of RELEASE_ENV, an empty HOME
# and TMPDIR=/tmp as CI sets it. It needs FLOW_HOME, KLayout's Python in PYTHON_EXE (or python3
# with the klayout module), jq, and patch at release 1.2. THREADS reaches the layout sessions
# only, because the old synthesis script sets its own thread count. The export's build folder is
# a link to the release's own folder beside it, since the old scripts name build/ relative to
# the source tree.
#
# The old sign-off is never run here. The locked bench and open-items list are no longer those of
# the old commits, so their lock check would fail, and each verdict stands on its release record.
RELEASE_DIR = build/releases/$(RELEASE)
RELEASE_JOBS ?= 1
RELEASE_ENV = PATH LANG PYENV_ROOT FLOW_HOME PYTHON_EXE
RELEASE_VIEWS = $(addprefix natore_sic,.gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)
RELEASE_DEFS = $(RELEASE_BASE_$(RELEASE)) $(RELEASE_FINAL_$(RELEASE)):$(RELEASE_DEF_$(RELEASE))

.PHONY: release-build
release-build:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-build: RELEASE must be one of $(RELEASES)"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "release-build: FLOW_HOME names no ASAP7 platform"; exit 1; }

# export
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src $(RELEASE_DIR)/build $(RELEASE_DIR)/home
	set -o pipefail; git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)/src
	ln -s ../build $(RELEASE_DIR)/src/build

# old make, then DEF hashes and views
	@set -o pipefail; log=$(RELEASE_DIR)/make.log; start=$$SECONDS; status=0; \
	say() { echo "$$*" | tee -a $$log; }; \
	say "release $(RELEASE): commit $(RELEASE_COMMIT_$(RELEASE))," \
	    "make -j $(RELEASE_JOBS) THREADS=$(THREADS) $(RELEASE_TARGETS_$(RELEASE))"; \
	( cd $(RELEASE_DIR)/src && env -i $(foreach name,$(RELEASE_ENV),$(if $($(name)),'$(name)=$($(name))')) \
	    HOME=$(abspath $(RELEASE_DIR))/home TMPDIR=/tmp \
	    make -j $(RELEASE_JOBS) THREADS=$(THREADS) $(RELEASE_TARGETS_$(RELEASE)) ) 2>&1 | tee -a $$log \
	    || status=$$?; \
	say "release $(RELEASE): make exit $$status after $$((SECONDS - start)) s"; \
	for pair in $(RELEASE_DEFS); do \
	    stage=$${pair%%:*}; recorded=$${pair#*:}; def=$(RELEASE_DIR)/build/flow/$$stage.def; \
	    if [ ! -f $$def ]; then say "FAIL  $$stage.def: not built"; status=1; continue; fi; \
	    built=$$(sha256sum < $$def | cut -d ' ' -f 1); \
	    if [ -z "$$recorded" ]; then say "FAIL  $$stage.def $$built: no recorded hash to compare"; status=1; \
	    elif [ "$$built" = "$$recorded" ]; then say "PASS  $$stage.def $$built, as recorded"; \
	    else say "FAIL  $$stage.def $$built, recorded $$recorded"; status=1; fi; \
	done; \
	for view in $(RELEASE_VIEWS); do \
	    file=$(RELEASE_DIR)/build/handoff/$$view; \
	    if [ -f $$file ]; then say "$$(printf 'VIEW  %-22s %12d bytes' $$view $$(stat -c %s $$file))"; \
	    else say "FAIL  $$view: not written"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then say "release $(RELEASE): rebuilt, DEF as recorded"; \
	else say "release $(RELEASE): REBUILD FAILED"; fi; \
	exit $$status
