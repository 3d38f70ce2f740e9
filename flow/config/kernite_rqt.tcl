# release 1.0: outline fixed at the RTL freeze
set flow(die) {223.344 111.780}
