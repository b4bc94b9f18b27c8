b811018ae3ddd7c3feda4f027a1e0df665c821f214a5e89d0c8098f2adacaa28  render_tile.gds
9fd9053eab50eae7d7fc2e368747bf6acdf770dd39ec0d41fb9c7dccc59a7d51  render_tile.lef
f2550e44a03ab1f2a1ef440e9696b16fa3e588741e72ac384234443f6888e815  render_tile_slow.lib
9be956ad21484aaa9f82e315c9b23edcbf7cd640eabfd3f571d7a12cc31f3fc9  render_tile_typical.lib
90e9c7bebfb38f074cfaf4830128361dac347a4193e1d798bdaac4bbe721937f  render_tile_fast.lib
aff4c86a8aa8a8b315f926b1e6d050cabdaf0a96193469d3e07cc301945d4ba4  render_tile.v
7dfbe290fdac88fd75fcb34b1647fbd7f3496a250dba1ca53cb3957bd47e2819  render_tile.spef
