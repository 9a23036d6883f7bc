# Written by make release-sums from a checkout of commit 6b0969d after make final
08473bb3866abe9ea5abfc7011947a72dc4045d0bb94f7ec4e42106343ad0374  build/flow/synth/tdc_chip.v
84219290263e4d93b870a04920f46328a73eb82c436feab97e6b8e6f45129e5b  build/flow/final/tdc_chip.def
d162b4da3ba8910759dc663b8456fb36707be87213932c2139cd16edab149c6a  build/flow/final/tdc_chip.v
40025cb34f6be64c78c6ce4696bdfa5a39f9bf47c0bd9121d115e1f1ec81f033  build/flow/final/tdc_chip.spef
