#include <math.h>
#include <string.h>

#include "fivept.h"

typedef double poly3[4][4][4];          /* coefficient of x^a y^b z^c at [a][b][c], a + b + c <= 3 */

/* Eliminated monomials first, in the order that leaves x^2 z, x^2, y^2 z, y^2, x y z, x y as rows 4 to 9 */
static const int monomial[20][3] = {
    {3, 0, 0}, {0, 3, 0}, {2, 1, 0}, {1, 2, 0}, {2, 0, 1},
    {2, 0, 0}, {0, 2, 1}, {0, 2, 0}, {1, 1, 1}, {1, 1, 0},
    {1, 0, 2}, {1, 0, 1}, {1, 0, 0}, {0, 1, 2}, {0, 1, 1},
    {0, 1, 0}, {0, 0, 3}, {0, 0, 2}, {0, 0, 1}, {0, 0, 0},
};

/* NULL SPACE */

/* Householder QR of the 9x5 transpose of the constraint matrix. The last four
   columns of Q span the null space. */
static void null_space(const double constraint[5][9], double basis[4][9])
{
    double m[9][5];
    double q[9][9];

    for (int i = 0; i < 9; i++) {
        for (int j = 0; j < 5; j++)
            m[i][j] = constraint[j][i];
        for (int j = 0; j < 9; j++)
            q[i][j] = i == j ? 1.0 : 0.0;
    }

    for (int k = 0; k < 5; k++) {
        double v[9] = {0.0};
        double norm2 = 0.0;

        for (int i = k; i < 9; i++) {
            v[i] = m[i][k];
            norm2 += v[i] * v[i];
        }
        double alpha = v[k] >= 0.0 ? -sqrt(norm2) : sqrt(norm2);
        v[k] -= alpha;
        double vv = 0.0;
        for (int i = k; i < 9; i++)
            vv += v[i] * v[i];
        if (vv == 0.0)
            continue;

        for (int j = k; j < 5; j++) {
            double dot = 0.0;
            for (int i = k; i < 9; i++)
                dot += v[i] * m[i][j];
            double factor = 2.0 * dot / vv;
            for (int i = k; i < 9; i++)
                m[i][j] -= factor * v[i];
        }
        for (int i = 0; i < 9; i++) {
            double dot = 0.0;
            for (int j = k; j < 9; j++)
                dot += q[i][j] * v[j];
            double factor = 2.0 * dot / vv;
            for (int j = k; j < 9; j++)
                q[i][j] -= factor * v[j];
        }
    }

    for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++)
            basis[b][i] = q[i][5 + b];
}

/* CUBIC CONSTRAINTS */

static void poly3_multiply(poly3 out, poly3 first, poly3 second)
{
    poly3 product;

    memset(product, 0, sizeof product);
    for (int a = 0; a < 4; a++)
        for (int b = 0; a + b < 4; b++)
            for (int c = 0; a + b + c < 4; c++) {
                if (first[a][b][c] == 0.0)
                    continue;
                for (int d = 0; a + d < 4; d++)
                    for (int e = 0; a + b + c + d + e < 4; e++)
                        for (int g = 0; a + b + c + d + e + g < 4; g++)
                            product[a + d][b + e][c + g] += first[a][b][c] * second[d][e][g];
            }
    memcpy(out, product, sizeof product);
}

static void poly3_add_scaled(poly3 out, poly3 term, double scale)
{
    for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
            for (int c = 0; c < 4; c++)
                out[a][b][c] += scale * term[a][b][c];
}

static void cubic_constraints(const double basis[4][9], double matrix[10][20])
{
    poly3 e[9];
    poly3 eet[9];
    poly3 trace;
    poly3 product;
    poly3 minor;
    poly3 row;

    memset(e, 0, sizeof e);
    for (int i = 0; i < 9; i++) {
        e[i][1][0][0] = basis[0][i];
        e[i][0][1][0] = basis[1][i];
        e[i][0][0][1] = basis[2][i];
        e[i][0][0][0] = basis[3][i];
    }

    /* det E by the first row */
    static const int cofactor[3][4] = {{4, 8, 5, 7}, {3, 8, 5, 6}, {3, 7, 4, 6}};
    memset(row, 0, sizeof row);
    for (int k = 0; k < 3; k++) {
        memset(minor, 0, sizeof minor);
        poly3_multiply(product, e[cofactor[k][0]], e[cofactor[k][1]]);
        poly3_add_scaled(minor, product, 1.0);
        poly3_multiply(product, e[cofactor[k][2]], e[cofactor[k][3]]);
        poly3_add_scaled(minor, product, -1.0);
        poly3_multiply(product, e[k], minor);
        poly3_add_scaled(row, product, k == 1 ? -1.0 : 1.0);
    }
    for (int m = 0; m < 20; m++)
        matrix[0][m] = row[monomial[m][0]][monomial[m][1]][monomial[m][2]];

    /* 2 E E^T E - tr(E E^T) E */
    memset(eet, 0, sizeof eet);
    memset(trace, 0, sizeof trace);
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
            for (int k = 0; k < 3; k++) {
                poly3_multiply(product, e[3 * i + k], e[3 * j + k]);
                poly3_add_scaled(eet[3 * i + j], product, 1.0);
                if (i == j)
                    poly3_add_scaled(trace, product, 1.0);
            }

    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) {
            memset(row, 0, sizeof row);
            for (int k = 0; k < 3; k++) {
                poly3_multiply(product, eet[3 * i + k], e[3 * k + j]);
                poly3_add_scaled(row, product, 2.0);
            }
            poly3_multiply(product, trace, e[3 * i + j]);
            poly3_add_scaled(row, product, -1.0);
            for (int m = 0; m < 20; m++)
                matrix[1 + 3 * i + j][m] = row[monomial[m][0]][monomial[m][1]][monomial[m][2]];
        }
}

/* Gauss-Jordan with partial pivoting, leaving the identity in the first ten columns */
static int gauss_jordan(double matrix[10][20])
{
    for (int column = 0; column < 10; column++) {
        int pivot = column;
        for (int i = column + 1; i < 10; i++)
            if (fabs(matrix[i][column]) > fabs(matrix[pivot][column]))
                pivot = i;
        if (matrix[pivot][column] == 0.0)
            return -1;
        if (pivot != column) {
            double held[20];
            memcpy(held, matrix[pivot], sizeof held);
            memcpy(matrix[pivot], matrix[column], sizeof held);
            memcpy(matrix[column], held, sizeof held);
        }

        double scale = 1.0 / matrix[column][column];
        for (int m = 0; m < 20; m++)
            matrix[column][m] *= scale;
        matrix[column][column] = 1.0;

        for (int i = 0; i < 10; i++) {
            if (i == column || matrix[i][column] == 0.0)
                continue;
            double factor = matrix[i][column];
            for (int m = 0; m < 20; m++)
                matrix[i][m] -= factor * matrix[column][m];
            matrix[i][column] = 0.0;
        }
    }
    return 0;
}

/* UNIVARIATE POLYNOMIALS */

static void poly_multiply(const double *first, int first_degree, const double *second, int second_degree,
                          double *out)
{
    for (int i = 0; i <= first_degree + second_degree; i++)
        out[i] = 0.0;
    for (int i = 0; i <= first_degree; i++)
        for (int j = 0; j <= second_degree; j++)
            out[i + j] += first[i] * second[j];
}

/* out = first * second - third * fourth, with first and third of one degree and second and fourth of another */
static void poly_cross(const double *first, const double *second, const double *third, const double *fourth,
                       int left_degree, int right_degree, double *out)
{
    double product[11];

    poly_multiply(first, left_degree, second, right_degree, out);
    poly_multiply(third, left_degree, fourth, right_degree, product);
    for (int i = 0; i <= left_degree + right_degree; i++)
        out[i] -= product[i];
}

double fivept_poly_eval(const double *coefficient, int degree, double z)
{
    double value = coefficient[degree];

    for (int i = degree - 1; i >= 0; i--)
        value = value * z + coefficient[i];
    return value;
}

void fivept_poly_expand(const double *roots, int count, double *coefficient)
{
    coefficient[0] = 1.0;
    for (int i = 1; i <= count; i++)
        coefficient[i] = 0.0;
    for (int k = 0; k < count; k++) {
        for (int i = k + 1; i > 0; i--)
            coefficient[i] = coefficient[i - 1] - roots[k] * coefficient[i];
        coefficient[0] = -roots[k] * coefficient[0];
    }
}

/* HIDDEN VARIABLE */

/* Row pair (upper, lower) of the eliminated matrix gives the row upper - z lower of B(z),
   with x and y coefficients of degree 3 and the constant of degree 4. */
static void hidden_row(const double matrix[10][20], int upper, int lower, double bx[4], double by[4], double b1[5])
{
    const double *u = matrix[upper];
    const double *l = matrix[lower];

    bx[0] = u[12];
    bx[1] = u[11] - l[12];
    bx[2] = u[10] - l[11];
    bx[3] = -l[10];

    by[0] = u[15];
    by[1] = u[14] - l[15];
    by[2] = u[13] - l[14];
    by[3] = -l[13];

    b1[0] = u[19];
    b1[1] = u[18] - l[19];
    b1[2] = u[17] - l[18];
    b1[3] = u[16] - l[17];
    b1[4] = -l[16];
}

int fivept_build(const double x1[5], const double y1[5], const double x2[5], const double y2[5],
                 struct fivept_sample *sample)
{
    double constraint[5][9];
    double matrix[10][20];

    for (int r = 0; r < 5; r++) {
        double first[3] = {x1[r], y1[r], 1.0};
        double second[3] = {x2[r], y2[r], 1.0};
        for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++)
                constraint[r][3 * i + j] = second[i] * first[j];
    }

    null_space(constraint, sample->basis);
    cubic_constraints(sample->basis, matrix);
    if (gauss_jordan(matrix) != 0)
        return -1;

    double kx[4], ky[4], k1[5];
    double lx[4], ly[4], l1[5];
    double mx[4], my[4], m1[5];
    hidden_row(matrix, 4, 5, kx, ky, k1);
    hidden_row(matrix, 6, 7, lx, ly, l1);
    hidden_row(matrix, 8, 9, mx, my, m1);

    /* (x, y, 1) is parallel to the cross product of rows k and l */
    poly_cross(ky, l1, ly, k1, 3, 4, sample->gx);
    poly_cross(lx, k1, kx, l1, 3, 4, sample->gy);
    poly_cross(kx, ly, ky, lx, 3, 3, sample->gw);

    double term[11];
    poly_multiply(mx, 3, sample->gx, 7, sample->f);
    poly_multiply(my, 3, sample->gy, 7, term);
    for (int i = 0; i <= 10; i++)
        sample->f[i] += term[i];
    poly_multiply(m1, 4, sample->gw, 6, term);
    for (int i = 0; i <= 10; i++)
        sample->f[i] += term[i];
    return 0;
}

/* NORMALISATION AND PACKING */

static double largest_magnitude(const double *value, int count)
{
    double largest = 0.0;

    for (int i = 0; i < count; i++)
        if (fabs(value[i]) > largest)
            largest = fabs(value[i]);
    return largest;
}

/* Scale by a power of two so that the largest magnitude lies in [0.5, 1). The scaling
   is exact, so constructed roots survive it unchanged. */
static void scale_power_of_two(double *value, int count, double largest)
{
    int exponent;

    if (largest == 0.0 || !isfinite(largest))
        return;
    frexp(largest, &exponent);
    for (int i = 0; i < count; i++)
        value[i] = ldexp(value[i], -exponent);
}

void fivept_normalise(struct fivept_sample *sample)
{
    scale_power_of_two(sample->f, 11, largest_magnitude(sample->f, 11));

    double largest = largest_magnitude(sample->gx, 8);
    if (largest_magnitude(sample->gy, 8) > largest)
        largest = largest_magnitude(sample->gy, 8);
    if (largest_magnitude(sample->gw, 7) > largest)
        largest = largest_magnitude(sample->gw, 7);
    scale_power_of_two(sample->gx, 8, largest);
    scale_power_of_two(sample->gy, 8, largest);
    scale_power_of_two(sample->gw, 7, largest);
}

static uint32_t to_fp32(double value)
{
    float single = (float)value;
    uint32_t bits;

    memcpy(&bits, &single, sizeof bits);
    return bits;
}

static double from_fp32(uint32_t bits)
{
    float single;

    memcpy(&single, &bits, sizeof single);
    return (double)single;
}

void fivept_pack(const struct fivept_sample *sample, uint32_t words[FIVEPT_WORDS])
{
    int w = 0;

    for (int i = 0; i < 11; i++)
        words[w++] = to_fp32(sample->f[i]);
    for (int i = 0; i < 8; i++)
        words[w++] = to_fp32(sample->gx[i]);
    for (int i = 0; i < 8; i++)
        words[w++] = to_fp32(sample->gy[i]);
    for (int i = 0; i < 7; i++)
        words[w++] = to_fp32(sample->gw[i]);
    for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++)
            words[w++] = to_fp32(sample->basis[b][i]);
}

void fivept_unpack(const uint32_t words[FIVEPT_WORDS], struct fivept_sample *sample)
{
    int w = 0;

    for (int i = 0; i < 11; i++)
        sample->f[i] = from_fp32(words[w++]);
    for (int i = 0; i < 8; i++)
        sample->gx[i] = from_fp32(words[w++]);
    for (int i = 0; i < 8; i++)
        sample->gy[i] = from_fp32(words[w++]);
    for (int i = 0; i < 7; i++)
        sample->gw[i] = from_fp32(words[w++]);
    for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++)
            sample->basis[b][i] = from_fp32(words[w++]);
}

/* DOUBLE-PRECISION ROOTS */

struct complex_number {
    double re;
    double im;
};

static struct complex_number complex_multiply(struct complex_number a, struct complex_number b)
{
    struct complex_number out = {a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re};
    return out;
}

static struct complex_number complex_divide(struct complex_number a, struct complex_number b)
{
    double denominator = b.re * b.re + b.im * b.im;
    struct complex_number out = {(a.re * b.re + a.im * b.im) / denominator,
                                 (a.im * b.re - a.re * b.im) / denominator};
    return out;
}

/* Durand-Kerner on the monic polynomial, then Newton on the real ones. Written with
   plain arithmetic so that every host finds the same last bits. */
int fivept_real_roots(const double f[11], double roots[10])
{
    int degree = 10;
    while (degree > 0 && f[degree] == 0.0)
        degree--;
    if (degree == 0)
        return 0;

    double monic[11];
    for (int i = 0; i <= degree; i++)
        monic[i] = f[i] / f[degree];

    struct complex_number estimate[10];
    struct complex_number seed = {0.4, 0.9};
    struct complex_number power = {1.0, 0.0};
    for (int k = 0; k < degree; k++) {
        estimate[k] = power;
        power = complex_multiply(power, seed);
    }

    for (int iteration = 0; iteration < 2000; iteration++) {
        double change = 0.0;
        for (int k = 0; k < degree; k++) {
            struct complex_number value = {1.0, 0.0};
            for (int i = degree - 1; i >= 0; i--) {
                value = complex_multiply(value, estimate[k]);
                value.re += monic[i];
            }
            struct complex_number product = {1.0, 0.0};
            for (int j = 0; j < degree; j++) {
                if (j == k)
                    continue;
                struct complex_number difference = {estimate[k].re - estimate[j].re, estimate[k].im - estimate[j].im};
                product = complex_multiply(product, difference);
            }
            struct complex_number step = complex_divide(value, product);
            if (!isfinite(step.re) || !isfinite(step.im))
                continue;
            estimate[k].re -= step.re;
            estimate[k].im -= step.im;
            change += fabs(step.re) + fabs(step.im);
        }
        if (change < 1e-15)
            break;
    }

    double derivative[10];
    for (int i = 1; i <= degree; i++)
        derivative[i - 1] = i * monic[i];

    int count = 0;
    for (int k = 0; k < degree; k++) {
        if (fabs(estimate[k].im) > 1e-7 * (1.0 + fabs(estimate[k].re)))
            continue;
        double z = estimate[k].re;
        for (int step = 0; step < 4; step++) {
            double slope = fivept_poly_eval(derivative, degree - 1, z);
            if (slope == 0.0)
                break;
            z -= fivept_poly_eval(monic, degree, z) / slope;
        }
        roots[count++] = z;
    }

    for (int i = 1; i < count; i++)
        for (int j = i; j > 0 && roots[j] < roots[j - 1]; j--) {
            double held = roots[j];
            roots[j] = roots[j - 1];
            roots[j - 1] = held;
        }
    return count;
}

/* CANDIDATES */

int fivept_essential(const struct fivept_sample *sample, double z, double essential[9])
{
    double w = fivept_poly_eval(sample->gw, 6, z);
    if (w == 0.0)
        return -1;

    double x = fivept_poly_eval(sample->gx, 7, z) / w;
    double y = fivept_poly_eval(sample->gy, 7, z) / w;
    double sum = 0.0;
    for (int i = 0; i < 9; i++) {
        essential[i] = x * sample->basis[0][i] + y * sample->basis[1][i] + z * sample->basis[2][i]
                     + sample->basis[3][i];
        sum += essential[i] * essential[i];
    }
    if (sum == 0.0)
        return -1;

    double scale = 1.0 / sqrt(sum);
    for (int i = 0; i < 9; i++)
        essential[i] *= scale;
    return 0;
}

double fivept_distance(const double first[9], const double second[9])
{
    double plus = 0.0;
    double minus = 0.0;
    double first_norm = 0.0;
    double second_norm = 0.0;

    for (int i = 0; i < 9; i++) {
        first_norm += first[i] * first[i];
        second_norm += second[i] * second[i];
    }
    first_norm = sqrt(first_norm);
    second_norm = sqrt(second_norm);
    for (int i = 0; i < 9; i++) {
        double a = first[i] / first_norm;
        double b = second[i] / second_norm;
        plus += (a - b) * (a - b);
        minus += (a + b) * (a + b);
    }
    return sqrt(plus < minus ? plus : minus);
}
