# sha256 of the final DEF of release 1.4 (build/flow/pcc.def), the base of the next ECO
aaf748c642801c626ea05022b2623b0f3472d23338624ceb8d350e701977eda1  pcc.def
