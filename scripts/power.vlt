`verilator_config

// Each level stays a module of its own, whose nets are traced under its instance. Inlined into
// the bench, the top's nets went missing from the activity file.
no_inline -module "kve_top"
no_inline -module "kve_bank"
no_inline -module "kve_merge"
