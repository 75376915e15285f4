# sha256 of the final DEF of release 1.0 (build/flow/pcc.def), the base of the functional ECO
b46e44d09002fc6dfcd4b27b9dbad4138c1bd6e27e0bd09ef3766efc2c309e4e  pcc.def
