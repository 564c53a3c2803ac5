file,bytes,method,sha256,file_sha256
rast_engine/final.def,22006012,file as written (no date line),4e4a49b38cd99711eeffcd802379aa48a8d36e05047cb970384f3ad21c4cd15c,4e4a49b38cd99711eeffcd802379aa48a8d36e05047cb970384f3ad21c4cd15c
rast_engine/final.gds,23175362,stream with the dates of BGNLIB and 67 BGNSTR zeroed (0 of 68 held a date),03278b2e46fb9cba54b32a46656f24a2b764af55b8a1e71c08f3191b3e1ebf8b,03278b2e46fb9cba54b32a46656f24a2b764af55b8a1e71c08f3191b3e1ebf8b
rast_engine/final.v,2551539,file as written (no date line),7e964c135e01621a7c1ee181edc5985e3fa8038aed68487b058ad203488061d4,7e964c135e01621a7c1ee181edc5985e3fa8038aed68487b058ad203488061d4
rast_top/final.def,61772162,file as written (no date line),a999c4fbd9b1a8c2b0a830455bad2ad76466b2770a1e7bda4b85572d29b89466,a999c4fbd9b1a8c2b0a830455bad2ad76466b2770a1e7bda4b85572d29b89466
rast_top/final.gds,79314844,stream with the dates of BGNLIB and 254 BGNSTR zeroed (0 of 255 held a date),f417ba228d5f5930f9ecbaa23618566ebe4850fb70c415e3c6f922f4d3bd09e5,f417ba228d5f5930f9ecbaa23618566ebe4850fb70c415e3c6f922f4d3bd09e5
rast_top/final.v,3227700,file as written (no date line),e4ce05d8a80f7a1164d9474af819961a6342b583bbfe9adffa57324a432d9cac,e4ce05d8a80f7a1164d9474af819961a6342b583bbfe9adffa57324a432d9cac
