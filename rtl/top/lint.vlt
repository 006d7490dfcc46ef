`verilator_config
// The shared package carries every unit's constants, and a build that stubs a unit
// leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "*rtl/common/itm_pkg.sv"
// Registers without a reset take their configuration value from the declaration.
lint_off -rule PROCASSINIT -file "*rtl/video/proc_raster.sv"
