# Pictures of release 1.4's fixed top: the placement with the spare cells that the fix used, their
# spare groups and the nets that it rerouted (rast_top_metal_eco.png at the README's size, and
# rast_top_metal_eco_placement.png with a zoomed panel of the fix)

metal_picture_build := $(BUILD)/rast_top_metal_eco
metal_picture_lefs := $(PLATFORM)/lef/sg13g2_stdcell.lef $(call level_setting,rast_top,macro_lefs)
metal_picture_inputs := flow/common/picture.py $(metal_picture_build)/final.def $(metal_picture_lefs) \
  $(metal_picture_build)/reports/spare_use.txt $(metal_picture_build)/touched.txt

# metal_picture WIDTH [OPTIONS]
metal_picture = $(PYTHON_EXE) flow/common/picture.py --picture placement --level rast_top --width $(1) \
  --def $(metal_picture_build)/final.def $(addprefix --lef ,$(metal_picture_lefs)) \
  --used $(metal_picture_build)/reports/spare_use.txt --rerouted $(metal_picture_build)/touched.txt $(2) --out $@

doc/images/rast_top_metal_eco.png: $(metal_picture_inputs)
	$(call metal_picture,800)

doc/images/rast_top_metal_eco_placement.png: $(metal_picture_inputs)
	$(call metal_picture,1400,--zoom-fix)

.PHONY: pictures-rast_top_metal_eco
pictures-rast_top_metal_eco: doc/images/rast_top_metal_eco.png doc/images/rast_top_metal_eco_placement.png
