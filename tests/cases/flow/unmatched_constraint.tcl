set sdc_file tests/cases/flow/unmatched_constraint.sdc
