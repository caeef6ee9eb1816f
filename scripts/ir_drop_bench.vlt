`verilator_config

// The reference model's package would be written as a second top scope,
// which the SAIF reader of the timer refuses.
tracing_off -file "*/ttd_reference.sv"
