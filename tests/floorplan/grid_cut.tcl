# TopMetal1 straps too far apart to reach every macro's straps
set topmetal1_strap_pitch 1500.0
