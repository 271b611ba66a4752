# Late change, function side: the saturating revision's sources, bench and reset check

ECO_SRC = build/eco/src
ECO_CONFIG = signoff/maesteg_frm_eco.toml
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch

.PHONY: eco-src eco-function eco-xprop

# A hunk that needs fuzz or is already applied fails the target
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep -q .
	python3 $(ECO_SRC)/model/frm_model.py

	# Cases of the saturating revision, every base case regenerated with it
	python3 $(ECO_SRC)/model/gen_cases.py --revision saturating

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/eco_function

eco-xprop: eco-src
	RTL_DIR=$(ECO_SRC)/rtl scripts/check_xprop.sh $(CHECK_WORK)/eco_xprop
