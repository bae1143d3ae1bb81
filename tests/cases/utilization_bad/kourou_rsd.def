VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kourou_rsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 83160 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 18900 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 15360 22680 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 15360 26460 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 15360 30240 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 15360 34020 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 15360 37800 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 15360 41580 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 15360 45360 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 15360 49140 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 15360 52920 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 15360 56700 FS DO 186 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 15360 60480 N DO 186 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 15360 64260 FS DO 186 BY 1 STEP 480 0 ;

COMPONENTS 70 ;
    - crowded_reg_0 sg13g2_dfrbp_1 + PLACED ( 15360 15120 ) N ;
    - crowded_reg_1 sg13g2_dfrbp_1 + PLACED ( 29280 15120 ) N ;
    - crowded_reg_2 sg13g2_dfrbp_1 + PLACED ( 43200 15120 ) N ;
    - crowded_reg_3 sg13g2_dfrbp_1 + PLACED ( 57120 15120 ) N ;
    - crowded_reg_4 sg13g2_dfrbp_1 + PLACED ( 71040 15120 ) N ;
    - crowded_reg_5 sg13g2_dfrbp_1 + PLACED ( 84960 15120 ) N ;
    - crowded_reg_6 sg13g2_dfrbp_1 + PLACED ( 15360 18900 ) FS ;
    - crowded_reg_7 sg13g2_dfrbp_1 + PLACED ( 29280 18900 ) FS ;
    - crowded_reg_8 sg13g2_dfrbp_1 + PLACED ( 43200 18900 ) FS ;
    - crowded_reg_9 sg13g2_dfrbp_1 + PLACED ( 57120 18900 ) FS ;
    - crowded_reg_10 sg13g2_dfrbp_1 + PLACED ( 71040 18900 ) FS ;
    - crowded_reg_11 sg13g2_dfrbp_1 + PLACED ( 84960 18900 ) FS ;
    - crowded_reg_12 sg13g2_dfrbp_1 + PLACED ( 15360 22680 ) N ;
    - crowded_reg_13 sg13g2_dfrbp_1 + PLACED ( 29280 22680 ) N ;
    - crowded_reg_14 sg13g2_dfrbp_1 + PLACED ( 43200 22680 ) N ;
    - crowded_reg_15 sg13g2_dfrbp_1 + PLACED ( 57120 22680 ) N ;
    - crowded_reg_16 sg13g2_dfrbp_1 + PLACED ( 71040 22680 ) N ;
    - crowded_reg_17 sg13g2_dfrbp_1 + PLACED ( 84960 22680 ) N ;
    - crowded_reg_18 sg13g2_dfrbp_1 + PLACED ( 15360 26460 ) FS ;
    - crowded_reg_19 sg13g2_dfrbp_1 + PLACED ( 29280 26460 ) FS ;
    - crowded_reg_20 sg13g2_dfrbp_1 + PLACED ( 43200 26460 ) FS ;
    - crowded_reg_21 sg13g2_dfrbp_1 + PLACED ( 57120 26460 ) FS ;
    - crowded_reg_22 sg13g2_dfrbp_1 + PLACED ( 71040 26460 ) FS ;
    - crowded_reg_23 sg13g2_dfrbp_1 + PLACED ( 84960 26460 ) FS ;
    - crowded_reg_24 sg13g2_dfrbp_1 + PLACED ( 15360 30240 ) N ;
    - crowded_reg_25 sg13g2_dfrbp_1 + PLACED ( 29280 30240 ) N ;
    - crowded_reg_26 sg13g2_dfrbp_1 + PLACED ( 43200 30240 ) N ;
    - crowded_reg_27 sg13g2_dfrbp_1 + PLACED ( 57120 30240 ) N ;
    - crowded_reg_28 sg13g2_dfrbp_1 + PLACED ( 71040 30240 ) N ;
    - crowded_reg_29 sg13g2_dfrbp_1 + PLACED ( 84960 30240 ) N ;
    - crowded_reg_30 sg13g2_dfrbp_1 + PLACED ( 15360 34020 ) FS ;
    - crowded_reg_31 sg13g2_dfrbp_1 + PLACED ( 29280 34020 ) FS ;
    - crowded_reg_32 sg13g2_dfrbp_1 + PLACED ( 43200 34020 ) FS ;
    - crowded_reg_33 sg13g2_dfrbp_1 + PLACED ( 57120 34020 ) FS ;
    - crowded_reg_34 sg13g2_dfrbp_1 + PLACED ( 71040 34020 ) FS ;
    - crowded_reg_35 sg13g2_dfrbp_1 + PLACED ( 84960 34020 ) FS ;
    - crowded_reg_36 sg13g2_dfrbp_1 + PLACED ( 15360 37800 ) N ;
    - crowded_reg_37 sg13g2_dfrbp_1 + PLACED ( 29280 37800 ) N ;
    - crowded_reg_38 sg13g2_dfrbp_1 + PLACED ( 43200 37800 ) N ;
    - crowded_reg_39 sg13g2_dfrbp_1 + PLACED ( 57120 37800 ) N ;
    - crowded_reg_40 sg13g2_dfrbp_1 + PLACED ( 71040 37800 ) N ;
    - crowded_reg_41 sg13g2_dfrbp_1 + PLACED ( 84960 37800 ) N ;
    - crowded_reg_42 sg13g2_dfrbp_1 + PLACED ( 15360 41580 ) FS ;
    - crowded_reg_43 sg13g2_dfrbp_1 + PLACED ( 29280 41580 ) FS ;
    - crowded_reg_44 sg13g2_dfrbp_1 + PLACED ( 43200 41580 ) FS ;
    - crowded_reg_45 sg13g2_dfrbp_1 + PLACED ( 57120 41580 ) FS ;
    - crowded_reg_46 sg13g2_dfrbp_1 + PLACED ( 71040 41580 ) FS ;
    - crowded_reg_47 sg13g2_dfrbp_1 + PLACED ( 84960 41580 ) FS ;
    - crowded_reg_48 sg13g2_dfrbp_1 + PLACED ( 15360 45360 ) N ;
    - crowded_reg_49 sg13g2_dfrbp_1 + PLACED ( 29280 45360 ) N ;
    - crowded_reg_50 sg13g2_dfrbp_1 + PLACED ( 43200 45360 ) N ;
    - crowded_reg_51 sg13g2_dfrbp_1 + PLACED ( 57120 45360 ) N ;
    - crowded_reg_52 sg13g2_dfrbp_1 + PLACED ( 71040 45360 ) N ;
    - crowded_reg_53 sg13g2_dfrbp_1 + PLACED ( 84960 45360 ) N ;
    - crowded_reg_54 sg13g2_dfrbp_1 + PLACED ( 15360 49140 ) FS ;
    - crowded_reg_55 sg13g2_dfrbp_1 + PLACED ( 29280 49140 ) FS ;
    - crowded_reg_56 sg13g2_dfrbp_1 + PLACED ( 43200 49140 ) FS ;
    - crowded_reg_57 sg13g2_dfrbp_1 + PLACED ( 57120 49140 ) FS ;
    - crowded_reg_58 sg13g2_dfrbp_1 + PLACED ( 71040 49140 ) FS ;
    - crowded_reg_59 sg13g2_dfrbp_1 + PLACED ( 84960 49140 ) FS ;
    - crowded_reg_60 sg13g2_dfrbp_1 + PLACED ( 15360 52920 ) N ;
    - crowded_reg_61 sg13g2_dfrbp_1 + PLACED ( 29280 52920 ) N ;
    - crowded_reg_62 sg13g2_dfrbp_1 + PLACED ( 43200 52920 ) N ;
    - crowded_reg_63 sg13g2_dfrbp_1 + PLACED ( 57120 52920 ) N ;
    - crowded_reg_64 sg13g2_dfrbp_1 + PLACED ( 71040 52920 ) N ;
    - crowded_reg_65 sg13g2_dfrbp_1 + PLACED ( 84960 52920 ) N ;
    - crowded_reg_66 sg13g2_dfrbp_1 + PLACED ( 15360 56700 ) FS ;
    - crowded_reg_67 sg13g2_dfrbp_1 + PLACED ( 29280 56700 ) FS ;
    - crowded_reg_68 sg13g2_dfrbp_1 + PLACED ( 43200 56700 ) FS ;
    - crowded_reg_69 sg13g2_dfrbp_1 + PLACED ( 57120 56700 ) FS ;
END COMPONENTS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 90240 56700 ) ( 120000 83160 ) ;
END BLOCKAGES
END DESIGN
