# sha256 of the final DEF of release 1.4 (rebuilt from its commit by make base), the base of release 1.5
aaf748c642801c626ea05022b2623b0f3472d23338624ceb8d350e701977eda1  pcc.def
