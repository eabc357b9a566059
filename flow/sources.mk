# A level's sources are the files of its design description. The top leaves out the partitions'
# modules, which it reads as views, and keeps the packages that every level shares.
design_files = $(if $(1),$(shell jq -r '.files[]' $(KVE_ROOT)/designs/$(1).json))
sources_kve_bank = $(call design_files,kve_bank)
sources_kve_merge = $(call design_files,kve_merge)
sources_kve_top = $(filter-out $(filter-out %_pkg.sv,$(sources_kve_bank) $(sources_kve_merge)),$(call design_files,kve_top))
