00083157
0008c557
00083157
0008c557
00083157
0008c557
0008c57c
000959a1
0009edc6
000a81eb
000b1610
000baa35
000c3e5a
000cd27f
00072300
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a53e
00086163
0008f588
000989ad
000a1dd2
000ab1f7
000b461c
000bda41
000c6e66
000bda66
000c6e66
000bda66
000c6e66
000d0266
0005968b
000d96b0
00062ad5
0006befa
0007531f
0007e744
00087969
00090d8e
0009a1b3
0003f234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
000265d1
0002f9f6
00038e1b
00042240
0004b665
00054a8a
0005dcaf
000670d4
000704f9
0007991e
0007051e
0007991e
0007051e
0007991e
0007051e
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
000c3a46
000cce6b
000d6290
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
0003ee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
00071afe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
0003ea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
00041a3e
0004ae63
00054288
0005d6ad
00066ad2
0006fef7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
00043244
0004c669
00055a8e
0005eeb3
000682d8
000716fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
00044a4a
0004de6f
00057294
000606b9
00069ade
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
00046250
0004f675
00058a9a
00061ebf
0006b2e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
00047a56
00050e7b
0005a2a0
000636c5
0006caea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
000bfe37
0004925c
00052681
0005baa6
00064ecb
0006e2f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
0004163d
0004aa62
00053e87
0005d2ac
000666d1
0006faf6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
00042e43
0004c268
0005568d
0005eab2
00067ed7
000712fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
00044649
0004da6e
00056e93
000602b8
000696dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
00045e4f
0004f274
00058699
00061abe
0006aee3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
00047655
00050a7a
00059e9f
000632c4
0006c6e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
00048e5b
00052280
0005b6a5
00064aca
0006deef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
0004123c
0004a661
00053a86
0005ceab
000662d0
0006f6f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
00042a42
0004be67
0005528c
0005e6b1
00067ad6
00070efb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
00044248
0004d66d
00056a92
0005feb7
000692dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
00045a4e
0004ee73
00058298
000616bd
0006aae2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
00047254
00050679
00059a9e
00062ec3
0006c2e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
00048a5a
00051e7f
0005b2a4
000646c9
0006daee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
00040e3b
0004a260
00053685
0005caaa
00065ecf
0006f2f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
00042641
0004ba66
00054e8b
0005e2b0
000676d5
00070afa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
00043e47
0004d26c
00056691
0005fab6
00068edb
00072100
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a6e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
00046e53
00050278
0005969d
00062ac2
0006bee7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
000bf234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
00040a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
00042240
0004b665
00054a8a
0005deaf
000672d4
000706f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
00043a46
0004ce6b
00056290
0005f6b5
00068ada
00071cff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073705
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
000bee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
00040639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
000718fe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073304
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
000bea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
00040238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
00041a3e
0004ae63
00054288
0005d6ad
00066ad2
0006fef7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
00043244
0004c669
00055a8e
0005eeb3
000682d8
000714fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
00044a4a
0004de6f
00057294
000606b9
00069ade
00072f03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
00046250
0004f675
00058a9a
00061ebf
0006b2e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
00047a56
00050e7b
0005a2a0
000636c5
0006caea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
0003fe37
0004925c
00052681
0005baa6
00064ecb
0006e2f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
000c163d
0004aa62
00053e87
0005d2ac
000666d1
0006faf6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
00042e43
0004c268
0005568d
0005eab2
00067ed7
000710fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
00044649
0004da6e
00056e93
000602b8
000696dd
00072b02
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
00045e4f
0004f274
00058699
00061abe
0006aee3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
00047655
00050a7a
00059e9f
000632c4
0006c6e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
0003fa36
00048e5b
00052280
0005b6a5
00064aca
0006deef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
000c123c
0004a661
00053a86
0005ceab
000662d0
0006f6f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
00042a42
0004be67
0005528c
0005e6b1
00067ad6
00070cfb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
00044248
0004d66d
00056a92
0005feb7
000692dc
00072701
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
00045a4e
0004ee73
00058298
000616bd
0006aae2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
00047254
00050679
00059a9e
00062ec3
0006c2e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
0003f635
00048a5a
00051e7f
0005b2a4
000646c9
0006daee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
000c0e3b
0004a260
00053685
0005caaa
00065ecf
0006f2f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
00042641
0004ba66
00054e8b
0005e2b0
000676d5
000708fa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
00043e47
0004d26c
00056691
0005fab6
00068edb
00072300
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a6e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
00046e53
00050278
0005969d
00062ac2
0006bee7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
0003f234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
00042240
0004b665
00054a8a
0005deaf
000672d4
000706f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
00043a46
0004ce6b
00056290
0005f6b5
00068ada
00071eff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
0003ee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
00071afe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
0003ea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
00038619
00041a3e
0004ae63
00054288
0005d4ad
000668d2
0006fcf7
0007911c
00082541
0008b966
00082566
0008b966
00082566
0008b966
00082566
0068b966
00083157
0008c557
00083157
0008c557
00083157
0008c557
0008c57c
000959a1
0009edc6
000a81eb
000b1610
000baa35
000c3e5a
000cd27f
00072300
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a53e
00086163
0008f588
000989ad
000a1dd2
000ab1f7
000b461c
000bda41
000c6e66
000bda66
000c6e66
000bda66
000c6e66
000d0266
0005968b
000d96b0
00062ad5
0006befa
0007531f
0007e744
00087969
00090d8e
0009a1b3
0003f234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
000265d1
0002f9f6
00038e1b
00042240
0004b665
00054a8a
0005dcaf
000670d4
000704f9
0007991e
00100000
00100000
00100000
00100000
00100000
00100000
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
000c3a46
000cce6b
000d6290
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
0003ee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
00071afe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
0003ea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
00041a3e
0004ae63
00054288
0005d6ad
00066ad2
0006fef7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
00043244
0004c669
00055a8e
0005eeb3
000682d8
000716fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
00044a4a
0004de6f
00057294
000606b9
00069ade
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
00046250
0004f675
00058a9a
00061ebf
0006b2e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
00047a56
00050e7b
0005a2a0
000636c5
0006caea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
000bfe37
0004925c
00052681
0005baa6
00064ecb
0006e2f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
0004163d
0004aa62
00053e87
0005d2ac
000666d1
0006faf6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
00042e43
0004c268
0005568d
0005eab2
00067ed7
000712fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
00044649
0004da6e
00056e93
000602b8
000696dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
00045e4f
0004f274
00058699
00061abe
0006aee3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
00047655
00050a7a
00059e9f
000632c4
0006c6e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
00048e5b
00052280
0005b6a5
00064aca
0006deef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
0004123c
0004a661
00053a86
0005ceab
000662d0
0006f6f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
00042a42
0004be67
0005528c
0005e6b1
00067ad6
00070efb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
00044248
0004d66d
00056a92
0005feb7
000692dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
00045a4e
0004ee73
00058298
000616bd
0006aae2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
00047254
00050679
00059a9e
00062ec3
0006c2e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
00048a5a
00051e7f
0005b2a4
000646c9
0006daee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
00040e3b
0004a260
00053685
0005caaa
00065ecf
0006f2f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
00042641
0004ba66
00054e8b
0005e2b0
000676d5
00070afa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
00043e47
0004d26c
00056691
0005fab6
00068edb
00072100
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a6e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
00046e53
00050278
0005969d
00062ac2
0006bee7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
000bf234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
00040a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
00042240
0004b665
00054a8a
0005deaf
000672d4
000706f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
00043a46
0004ce6b
00056290
0005f6b5
00068ada
00071cff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073705
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
000bee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
00040639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
000718fe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073304
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
000bea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
00040238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
00041a3e
0004ae63
00054288
0005d6ad
00066ad2
0006fef7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
00043244
0004c669
00055a8e
0005eeb3
000682d8
000714fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
00044a4a
0004de6f
00057294
000606b9
00069ade
00072f03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
00046250
0004f675
00058a9a
00061ebf
0006b2e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
00047a56
00050e7b
0005a2a0
000636c5
0006caea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
0003fe37
0004925c
00052681
0005baa6
00064ecb
0006e2f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
000c163d
0004aa62
00053e87
0005d2ac
000666d1
0006faf6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
00042e43
0004c268
0005568d
0005eab2
00067ed7
000710fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
00044649
0004da6e
00056e93
000602b8
000696dd
00072b02
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
00045e4f
0004f274
00058699
00061abe
0006aee3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
00047655
00050a7a
00059e9f
000632c4
0006c6e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
0003fa36
00048e5b
00052280
0005b6a5
00064aca
0006deef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
000c123c
0004a661
00053a86
0005ceab
000662d0
0006f6f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
00042a42
0004be67
0005528c
0005e6b1
00067ad6
00070cfb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
00044248
0004d66d
00056a92
0005feb7
000692dc
00072701
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
00045a4e
0004ee73
00058298
000616bd
0006aae2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
00047254
00050679
00059a9e
00062ec3
0006c2e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
0003f635
00048a5a
00051e7f
0005b2a4
000646c9
0006daee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
000c0e3b
0004a260
00053685
0005caaa
00065ecf
0006f2f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
00042641
0004ba66
00054e8b
0005e2b0
000676d5
000708fa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
00043e47
0004d26c
00056691
0005fab6
00068edb
00072300
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
0004564d
0004ea72
00057e97
000612bc
0006a6e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
00046e53
00050278
0005969d
00062ac2
0006bee7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
0003f234
00048659
00051a7e
0005aea3
000642c8
0006d6ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
00049e5f
00053284
0005c6a9
00065ace
0006eef3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
00042240
0004b665
00054a8a
0005deaf
000672d4
000706f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
00043a46
0004ce6b
00056290
0005f6b5
00068ada
00071eff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
0004524c
0004e671
00057a96
00060ebb
0006a2e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
00046a52
0004fe77
0005929c
000626c1
0006bae6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
0003ee33
00048258
0005167d
0005aaa2
00063ec7
0006d2ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
00049a5e
00052e83
0005c2a8
000656cd
0006eaf2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
00041e3f
0004b264
00054689
0005daae
00066ed3
000702f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
00043645
0004ca6a
00055e8f
0005f2b4
000686d9
00071afe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
00044e4b
0004e270
00057695
00060aba
00069edf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
00046651
0004fa76
00058e9b
000622c0
0006b6e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
0003ea32
00047e57
0005127c
0005a6a1
00063ac6
0006ceeb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
0004965d
00052a82
0005bea7
000652cc
0006e6f1
00077916
00080d3b
0008a160
00093585
00038619
00041a3e
0004ae63
00054288
0005d4ad
000668d2
0006fcf7
0007911c
00082541
0008b966
00100000
00100000
00100000
00100000
00100000
00700000
