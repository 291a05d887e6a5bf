set store_orientation R90
