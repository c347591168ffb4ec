# Bump feed points of the top's grid for sign-off's IR drop. The generated
# file is committed; make bumps writes it again after a change to the grid.

.PHONY: bumps
bumps: $(BUILD)/tme_top/2_2_pdn.def
	python3 flow/tme_top/bumps.py $< signoff/tme_top.bumps.toml
