set sdc_file tests/cases/flow/unconstrained_endpoint.sdc
