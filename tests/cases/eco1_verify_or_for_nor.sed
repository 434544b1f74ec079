# Deliberate fault for the ECO's compare: the first NOR gate that the ECO added becomes an OR gate.
/^ sg13g2_nor2_1 eco1_cell_/{
  x
  /done/{
    x
    b
  }
  s/.*/done/
  x
  s/sg13g2_nor2_1/sg13g2_or2_1/
  :pins
  s/\.Y(/.X(/
  /);/b
  n
  b pins
}
