`verilator_config

// Each level stays a module of its own. In a build that left the choice to Verilator, merge's
// nets were missing from the activity file.
no_inline -module "kve_top"
no_inline -module "kve_bank"
no_inline -module "kve_merge"
