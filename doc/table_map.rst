Table map
=========

Each LLR table (polarization *p*, lane *l*, segment *s*) lives on one ``fakeram7_128x64`` macro. Entry *a*
(0 to 255) of a table is in row ``a[7:1]`` of its macro. Even entries (``a[0]`` = 0) take bits 29:0 of the
row and odd entries bits 59:30. Bits 63:60 are written as zero. Within an entry, LLR *n* (bit *n* of the
symbol, 0 to 5) is bits 5n+4 : 5n, a 5-bit two's-complement value.

.. list-table::
   :header-rows: 1

   * - Table (p, l, s)
     - Macro instance
     - Load mask bit
     - Placement
   * - X, 0, i
     - ``g_lane[0].u_table_x_i.u_ram.u_macro``
     - 0
     - north edge, west end
   * - X, 0, q
     - ``g_lane[0].u_table_x_q.u_ram.u_macro``
     - 1
     - north edge, west
   * - Y, 0, i
     - ``g_lane[0].u_table_y_i.u_ram.u_macro``
     - 2
     - south edge, west end
   * - Y, 0, q
     - ``g_lane[0].u_table_y_q.u_ram.u_macro``
     - 3
     - south edge, west
   * - X, 1, i
     - ``g_lane[1].u_table_x_i.u_ram.u_macro``
     - 0
     - north edge, east end
   * - X, 1, q
     - ``g_lane[1].u_table_x_q.u_ram.u_macro``
     - 1
     - north edge, east
   * - Y, 1, i
     - ``g_lane[1].u_table_y_i.u_ram.u_macro``
     - 2
     - south edge, east end
   * - Y, 1, q
     - ``g_lane[1].u_table_y_q.u_ram.u_macro``
     - 3
     - south edge, east

The two lane copies of a (*p*, *s*) table hold the same rows: a table load writes the masked tables of both
lanes, and the refresh engine writes all eight tables in one cycle.

Examples:

.. list-table::
   :header-rows: 1

   * - Entry
     - Macro row
     - Half
     - Bits
   * - 0
     - 0
     - even
     - 29:0
   * - 1
     - 0
     - odd
     - 59:30
   * - 0x5B (91)
     - 45
     - odd
     - 59:30
   * - 0xFE (254)
     - 127
     - even
     - 29:0

The count store of (*p*, *s*) is ``u_count_P_S.u_ram.u_macro`` (``fakeram_256x64``), one entry per row, and the
delay line is ``u_delay.u_ram.u_macro`` (``fakeram7_2048x39``) in every derivative except the split one.

Split derivative delay line
---------------------------

In the split derivative (``sdm_slice_split``) the delay line's 2048 x 39 memory is built from 20 ``fakeram_512x8``
macros in four banks of five. Delay line row *r* (0 to 2047) lies in bank ``r[1:0]`` (*r* mod 4), at row
``r[10:2]`` (*r* div 4) of the bank's five macros ``u_delay.u_ram.g_bank[b].g_macro[0..4].u_macro``. Macro *m*
holds bits 8m+7 : 8m of the 40-bit word ``{1'b0, write_data}``, whose bit 39 is unused.

.. list-table::
   :header-rows: 1

   * - Delay line row
     - Bank
     - Macro row
     - Macro instances
   * - 0
     - 0
     - 0
     - ``u_delay.u_ram.g_bank[0].g_macro[0..4].u_macro``
   * - 1
     - 1
     - 0
     - ``u_delay.u_ram.g_bank[1].g_macro[0..4].u_macro``
   * - 4
     - 0
     - 1
     - ``u_delay.u_ram.g_bank[0].g_macro[0..4].u_macro``
   * - 511
     - 3
     - 127
     - ``u_delay.u_ram.g_bank[3].g_macro[0..4].u_macro``
   * - 2047
     - 3
     - 511
     - ``u_delay.u_ram.g_bank[3].g_macro[0..4].u_macro``

The five macros of a bank share one clock gate, which is enabled only for an access to that bank.
