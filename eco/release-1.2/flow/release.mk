# Release 1.1, the start of every ECO after it. Included by flow/flow.mk.
#
# Release 1.1 was signed off with `signoff run --release` at commit 0484261,
# whose flow inputs are those of 2431e7f (run r28). Its routed database is
# rebuilt here from that commit's own files, with that commit's own Makefile,
# in a folder of its own: the source is taken from the repository's history
# by `git archive`, so the checkout needs the commit (a clone with its
# history). The flow stages inside are redone when the content of their
# inputs changes, as in any build, and a copy of a build folder of release
# 1.1 serves as long as its content is that of the commit.
#
#   make release-1.1        release 1.1's final database and GDS
#
# The sub-make starts from a clean environment for make: no variable of this
# make reaches it, so it builds what the commit builds.
RELEASE_BASE = 1.1
RELEASE_BASE_COMMIT = 048426130b39387a1bd69656fad5ddf31d988fbe
RELEASE_BASE_DIR = $(FLOW_ROOT)/build/release-$(RELEASE_BASE)
RELEASE_BASE_SRC = $(RELEASE_BASE_DIR)/src
RELEASE_BASE_WORK = $(RELEASE_BASE_DIR)/flow
RELEASE_BASE_RESULTS = $(RELEASE_BASE_WORK)/results/asap7/ocb/base
# release 1.1's final database and its synthesized netlist
RELEASE_BASE_ODB = $(RELEASE_BASE_RESULTS)/6_final.odb
RELEASE_BASE_SYNTH = $(RELEASE_BASE_RESULTS)/1_2_yosys.v

.PHONY: release-1.1 release-base-src
release-1.1: release-base-src
	cd $(RELEASE_BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
	  -u OCB_ECO_SETUP_MARGIN -u OCB_ECO_HOLD_MARGIN -u OCB_ECO_SLEW_MARGIN -u OCB_ECO_CAP_MARGIN \
	  $(MAKE) finish FLOW_WORK=$(RELEASE_BASE_WORK)
	test -s $(RELEASE_BASE_ODB) && test -s $(RELEASE_BASE_SYNTH)

# The source folder holds the commit's files and nothing else; it is laid
# again when its record names another commit or a file differs.
release-base-src:
	@git -C $(FLOW_ROOT) cat-file -e $(RELEASE_BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release $(RELEASE_BASE): commit $(RELEASE_BASE_COMMIT) is not in this checkout's history;"; \
	  echo "clone the repository with its history to rebuild it"; exit 1; }
	@mkdir -p $(RELEASE_BASE_DIR)
	@git -C $(FLOW_ROOT) archive --format=tar $(RELEASE_BASE_COMMIT) | sha256sum > $(RELEASE_BASE_DIR)/src.sha.new
	@if [ -d $(RELEASE_BASE_SRC) ] && cmp -s $(RELEASE_BASE_DIR)/src.sha.new $(RELEASE_BASE_DIR)/src.sha; then \
	  rm $(RELEASE_BASE_DIR)/src.sha.new; \
	  echo "release $(RELEASE_BASE): source of $(RELEASE_BASE_COMMIT) in place"; \
	else \
	  rm -rf $(RELEASE_BASE_SRC) && mkdir -p $(RELEASE_BASE_SRC) && \
	  git -C $(FLOW_ROOT) archive --format=tar $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE_SRC) && \
	  mv $(RELEASE_BASE_DIR)/src.sha.new $(RELEASE_BASE_DIR)/src.sha && \
	  echo "release $(RELEASE_BASE): source of $(RELEASE_BASE_COMMIT) laid in $(RELEASE_BASE_SRC)"; \
	fi
