# rails and straps
set rail_layer met1
set rail_width 0.48
set strap_layers {met4 met5}
set strap_width {1.6 1.6}
set strap_pitch {27.14 27.2}
set strap_offset {13.57 13.6}

# macros
set macro_halo 2.0
set macro_supply {vccd1 VDD vssd1 VSS}

# block pins
set pin_layer met5
set pin_length 4.0
